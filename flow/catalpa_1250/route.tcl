source flow/catalpa/setup.tcl
set ::clock_tree_built 1
read_stage clock
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# global route
# M6 is the only way across the macro columns, and the grid's via stacks already take an eighth
# of it, so M6 and M7 keep a tenth of their tracks in reserve; M2 to M5 keep a fifth and a
# sixth. Nets are routed without regard to slack, which the setup margin allows, so that they
# can spread along the columns.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
global_route -critical_nets_percentage 0 -congestion_report_file $reports/route_congestion.rpt

# setup repair on the global routes
# Hold waits for the extracted wires: estimated from global routes it wanted 2,100 buffers,
# where after routing one end missed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# hold on the extracted wires, the same at both corners as in sign-off
# Repair here prices the nets that it changes by estimate and then pads thousands of ends (3,500
# buffers for one end that missed), so each end under the margin gets one hold buffer in front
# of its pin, and the changed nets are routed again, for up to three rounds. This extraction
# leaves the wiring as it was (the DEF is the same before and after), so the router's patches
# stay.
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::results/$name.spef
  }
}
set hold_margin 3.0
set index 0
for {set round 0} {$round < 3} {incr round} {
  extract route_hold
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break
  global_route -start_incremental
  unset_dont_use [get_lib_cells $hold_cells]
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set cell [expr {$hold_margin - $slack < 12.0 ? "HB2xp67_ASAP7_75t_R" : "HB4xp67_ASAP7_75t_R"}]
    puts [format "hold: %s at %.1f ps gets a %s" [get_full_name $pin] $slack $cell]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_route_$index -net_name hold_route_$index
    incr index
  }
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# fill
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# the routed layout is written before the last extraction
write_stage route
write_verilog $results/route.v
source flow/catalpa/scan_chains.tcl
write_scan_chains $results/scan_chains.tsv

extract route
report_clock_skew > $reports/route_skew.txt
report_stage route
