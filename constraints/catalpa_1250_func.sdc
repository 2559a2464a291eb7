# clk
set period 800
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan held off
# scan_mode low selects clk at the clock mux and the reset synchronizer
set_case_analysis 0 [get_ports scan_mode]
# scan_clk reaches only the idle leg of the clock mux, where the timer would check it as a
# gate of clk, so it is held still here
set_case_analysis 0 [get_ports scan_clk]
# scan_en low keeps every scan flop and clock gate in capture
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, read at the slow corner
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports m_axis_*]
set_load 5 [get_ports scan_out*]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# west stream
set west [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$at_clk -max 330 $west
set_input_delay {*}$at_clk -min 0 $west

# east stream
set east [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$at_clk -max 420 $east
set_output_delay {*}$at_clk -min 0 $east

# north edge
set north [get_ports {scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$at_clk -max [expr {0.5 * $period}] $north
set_input_delay {*}$at_clk -min 0 $north
set_output_delay {*}$at_clk -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]
# rst_n's budget counts from the clock's source, since its bound below leaves clock latency out
set_input_delay -clock clk -max [expr {0.5 * $period}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# rst_n asserts asynchronously and the two-stage synchronizer retimes its release,
# so its wire gets a bound of one period in place of the recovery check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# and, for the same reason, no removal or hold check
set_false_path -hold -from [get_ports rst_n]
