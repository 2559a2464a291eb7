source [file dirname [info script]]/setup.tcl
read_stage place

# the tree
# clock wires are estimated on M5, where the tree runs, not at the platform's mean of all layers
set_wire_rc -clock -layer M5
set cts_args {-root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}}
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

report_clock_skew > $reports/clock_skew.txt
report_stage clock
write_stage clock
