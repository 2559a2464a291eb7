source flow/catalpa/setup.tcl
read_stage place
set block [ord::get_db_block]

# memories off the tree
# the tree builder gives macros a tree of their own, clocked apart from the registers, so the
# memories' clock pins are taken off before it runs and hung on the register tree after
set memory_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memories} continue
  set pins [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getName] in {clk wclk rclk} ? $iterm : [continue]}}]
  set memory_root [[lindex $pins 0] getNet]
  dict set memory_clocks $inst $pins
  foreach iterm $pins {
    $iterm disconnect
  }
}

# the tree
# clock wires are estimated on M5, where the tree runs, not at the platform's mean of all layers;
# SLVT buffers keep the insertion delay, and with it the derated skew, about a quarter shorter;
# only the root keeps wide spacing, since the tree's upper levels cross the macro columns on M6
set_wire_rc -clock -layer M5
set cts_args {-root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  -apply_ndr root_only}
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/catalpa/memory_clocks.tcl
source flow/catalpa/scan_chains.tcl
source flow/catalpa/scan_order.tcl
detailed_placement

# repair at both corners
estimate_parasitics -placement
repair_timing -setup
repair_hold -hold_margin 5
detailed_placement
check_placement

write_scan_chains $results/scan_chains.tsv
report_clock_skew > $reports/clock_skew.txt
report_stage clock
write_stage clock
