# openroad -no_init -exit scripts/clock_tree.tcl, with TREE_DEF naming a DEF from after the
# tree, TREE_CORNER ss or ff, and TREE_ROUTED 1 for a routed DEF, which is extracted; one
# corner a session, as sign-off times them
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(TREE_DEF)] ? $::env(TREE_DEF) : "build/flow/results/clock.def"}]
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "ss"}]
set routed [expr {[info exists ::env(TREE_ROUTED)] && $::env(TREE_ROUTED)}]
set tag [string toupper $corner]
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                   OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                   SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_def $def_file

# constraints as after the tree
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/catalpa_func.sdc"}]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

puts "clock tree of $def_file at $corner, derates included"
report_clock_skew -digits 1
report_clock_latency -digits 1

# insertion delay over the registers and memories, late
proc spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}
set register_pins {}
set memory_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
    lappend memory_pins $pin
  } else {
    lappend register_pins $pin
  }
}
lassign [spread $register_pins] low mean high count
puts [format "registers: %d, insertion %.1f to %.1f ps, mean %.1f" $count $low $high $mean]
lassign [spread $memory_pins] low memory_mean high count
puts [format "memories: %d clock pins, insertion %.1f to %.1f ps, mean %.1f" $count $low $high $memory_mean]

# registers on the west and east ports against the mean, whose limit is 5% of the period
set period [get_property [get_clocks clk] period]
proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} {
    return {}
  }
  get_pins -of_objects $cell -filter "is_clock"
}
set west {}
foreach path_end [find_timing_paths -from [get_ports {s_axis_*}] -group_path_count 100000 -endpoint_path_count 1] {
  lappend west {*}[clock_pin [get_property $path_end endpoint]]
}
set east {}
foreach path_end [find_timing_paths -to [get_ports {m_axis_*}] -group_path_count 100000 -endpoint_path_count 1] {
  lappend east {*}[clock_pin [get_property $path_end startpoint]]
}
foreach side {west east} {
  lassign [spread [set $side]] low side_mean high count
  puts [format "%s port registers: %d, %.1f to %.1f ps from the mean, limit %.1f" $side $count \
    [expr {$low - $mean}] [expr {$high - $mean}] [expr {0.05 * $period}]]
}
