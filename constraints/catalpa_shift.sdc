# scan_clk
set period 10000
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan mode
# scan_mode high selects scan_clk at the clock mux and bypasses the reset synchronizer
set_case_analysis 1 [get_ports scan_mode]
# clk reaches only the idle leg of the clock mux, where the timer would check it as a gate
# of scan_clk, so it is held still here
set_case_analysis 0 [get_ports clk]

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
set at_scan_clk [at_mean_arrival scan_clk]

# every port at half the shift period
set inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast clk scan_mode scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$at_scan_clk -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$at_scan_clk -min 0 $inputs
set_output_delay {*}$at_scan_clk -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$at_scan_clk -min 0 $outputs
# rst_n's budget counts from the clock's source, since its bound below leaves clock latency out
set_input_delay -clock scan_clk -max [expr {0.5 * $period}] [get_ports rst_n]
set_input_delay -clock scan_clk -min 0 [get_ports rst_n]

# rst_n asserts asynchronously, and it stays high while the chains shift and capture, where
# scan_mode bypasses the synchronizer, so its wire gets a bound of one period as in func
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# and, for the same reason, no removal or hold check
set_false_path -hold -from [get_ports rst_n]
