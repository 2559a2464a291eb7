proc read_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# hold repair alone may use the hold buffers
proc repair_hold {args} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::hold_cells]
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# area, worst setup and hold slack over the corners, and the worst paths
proc report_stage {name} {
  set file $::reports/$name.txt
  report_design_area > $file
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
}

# an instance's name as written in the netlist, without the escapes of the database
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# the memory of a role in a unit, and the way number of a map memory
proc find_memory {unit role {way ""}} {
  lassign [dict get $::memory_roles $role] master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp [dict get $::unit_patterns $unit] $name] || ![regexp $pattern $name]} continue
    if {$way ne "" && [way_of $name] != $way} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "find_memory: [llength $found] instances of $role in $unit $way"
  }
  return [lindex $found 0]
}

proc way_of {name} {
  regexp {\[(\d+)\]} $name -> way
  return $way
}
