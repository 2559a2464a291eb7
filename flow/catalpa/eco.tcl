source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the 64-bit immediate load of release 1.1 as a netlist edit on the routed block of release 1.0
# Every new gate reads register outputs, the program memory's read data and the lane 1 gate's
# enable, and drives the D pins of the registers whose function changes. The cones behind those
# pins stay as they are. Names and polarity of the registers match the synthesized netlist.

# fill is laid again around the new cells
remove_fillers

# the start's cells keep their places
set start_insts [$block getInsts]
set start_nets [$block getNets]
set start_status {}
set start_cells {}
foreach inst $start_insts {
  lappend start_status [$inst getPlacementStatus]
  lappend start_cells [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# registers and memories by their names in the RTL, without escapes and register suffixes
set by_name {}
foreach inst $start_insts {
  regsub {\$_[A-Z_]+$} [plain_name $inst] {} name
  dict set by_name $name $inst
}

proc find_cell {name} {
  if {![dict exists $::by_name $name]} {
    error "eco: no cell $name"
  }
  dict get $::by_name $name
}

# a register output that the edit reads, through a buffer at the register, so that the register
# sees one more pin and no more wire
proc register_output {inst} {
  set net [pin_net $inst QN]
  set buffered [gate BUFx2 [list $net]]
  anchor $inst
  return $buffered
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain_name $inst]/$pin is not connected"
  }
  return $net
}

# nets whose pins change, for the router
set touched {}
set patched {}
set added_insts {}
set serial 0

proc new_net {} {
  set net [odb::dbNet_create $::block eco_net_$::serial]
  incr ::serial
  dict set ::touched [$net getName] $net
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# a gate of the kit on its input nets, the pins in the kit's order; returns its output net
proc gate {cell inputs {output ""} {vt R}} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $::block $master eco_cell_$::serial]
  incr ::serial
  lappend ::added_insts $inst
  set ::last_cell $inst
  set pins [switch -glob $cell {AO21* {list A1 A2 B} AO22* {list A1 A2 B1 B2} default {list A B C D E}}]
  foreach pin [lrange $pins 0 [expr {[llength $inputs] - 1}]] net $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {$output eq ""} {
    set output [new_net]
  }
  [$inst findITerm Y] connect $output
  touch $output
  return $output
}

# the D pin of a register on a new net; returns the old one. The gate that drives the new net
# sits at the register, so that the old net keeps its length, and is a super-low-Vt cell, since
# it comes on top of the old path.
set anchors {}
proc anchor {register} {
  dict set ::anchors $::last_cell $register
}

proc cut {inst} {
  dict set ::patched [plain_name $inst] 1
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  touch $old
  set new [new_net]
  $pin connect $new
  return [list $old $new]
}

# a tree of OR gates that is high when every net is low
proc all_low {nets} {
  while {[llength $nets] > 2} {
    set next {}
    for {set i 0} {$i < [llength $nets]} {incr i 5} {
      set group [lrange $nets $i [expr {$i + 4}]]
      switch [llength $group] {
        1 {lappend next [lindex $group 0]}
        2 {lappend next [gate OR2x2 $group]}
        3 {lappend next [gate OR3x1 $group]}
        4 {lappend next [gate OR4x1 $group]}
        5 {lappend next [gate OR5x1 $group]}
      }
    }
    set nets $next
  }
  if {[llength $nets] == 2} {
    return [gate NOR2x1 $nets]
  }
  return [gate INVx1 $nets]
}

# lane_t bit positions of the fields that the edit reads or writes
set field {illegal 91 alu 90 ktime 89 use_move 80 wide 74 size0 57 size1 58 read_b 51 write 46}

proc read_bit {bit} {
  pin_net $::memory "rd_out\[$bit\]"
}

proc lane0 {name} {
  find_cell "$::unit.fetch.lane0_body\[[dict get $::field $name]\]"
}

for {set core 0} {$core < 4} {incr core} {
  set unit "g_core\[$core\].u_core"
  set ::memory [find_cell $unit.fetch.program_memory.g_256x128.u_macro]
  set ::unit $unit

  # a word with 0x18 at the even index, src 0 and a partner of opcode 0, dst 0, src 0 and
  # offset 0, fetched from its even index
  set zeros {}
  foreach bit {0 1 2 5 6 7 12 13 14 15} {
    lappend zeros [read_bit $bit]
  }
  for {set bit 64} {$bit < 96} {incr bit} {
    lappend zeros [read_bit $bit]
  }
  set even [register_output [find_cell $unit.fetch.fetched_odd]]
  set whole [gate AND4x1 [list [read_bit 3] [read_bit 4] $even [all_low $zeros]]]

  # the word is taken whenever lane 1 loads
  set lane1_load [pin_net [find_cell $unit.fetch.lane1_gate.u_cell] ENA]
  set keep [gate NAND2x1 [list $whole $lane1_load]]
  set take [gate INVx1 [list $keep]]

  # lane 1 stays empty behind the load
  set register [find_cell $unit.fetch.lane1_valid]
  lassign [cut $register] old new
  gate AND2x2 [list $old $keep] $new SL
  anchor $register

  # lane 0 holds a 64-bit move of the immediate, illegal only above r10
  foreach name {alu use_move wide write} {
    set register [lane0 $name]
    lassign [cut $register] old new
    gate OR2x2 [list $old $take] $new SL
    anchor $register
  }
  set above_r10 [gate AND2x2 [list [read_bit 11] [gate AO21x1 [list [read_bit 9] [read_bit 8] [read_bit 10]]]]]
  set register [lane0 illegal]
  lassign [cut $register] old new
  gate AO22x1 [list $take $above_r10 $keep $old] $new SL
  anchor $register

  # lane 0's move of size dw without a register source takes its upper half from lane 1
  set lane0_field {}
  foreach name {use_move size1 size0 read_b ktime} {
    dict set lane0_field $name [register_output [lane0 $name]]
  }
  set move_dw [gate NOR3x1 [list [dict get $lane0_field use_move] [dict get $lane0_field size1] \
      [dict get $lane0_field size0]]]
  set upper [gate AND3x1 [list $move_dw [dict get $lane0_field read_b] [dict get $lane0_field ktime]]]
  set lower [gate INVx1 [list $upper]]
  for {set bit 0} {$bit < 32} {incr bit} {
    set register [find_cell "$unit.fetch.lane1_body\[$bit\]"]
    set partner [gate INVx1 [list [pin_net $register QN]]]
    anchor $register
    set register [find_cell "$unit.issue.execute_b\[[expr {32 + $bit}]\]"]
    lassign [cut $register] old new
    gate AO22x1 [list $upper $partner $lower $old] $new SL
    anchor $register
  }
}
puts "eco: [llength $added_insts] cells added, [dict size $touched] nets touched"

# placement of the new cells
# A gate in front of a register starts at the register. Each other new cell starts at the mean of
# the pins that it meets on start cells, or else of its new neighbours, and the legalizer moves
# only the new cells.
dict for {inst register} $anchors {
  set box [$register getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
proc pin_centre {iterms} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm $iterms {
    if {[[$iterm getInst] getPlacementStatus] eq "NONE"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc neighbour_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend pins $other
      }
    }
  }
  return $pins
}

set waiting {}
foreach inst $added_insts {
  if {![dict exists $anchors $inst]} {
    lappend waiting $inst
  }
}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set centre [pin_centre [neighbour_pins $inst]]
    if {![llength $centre]} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [llength $still] new cells meet no placed cell"
  }
  set waiting $still
}
global_connect
detailed_placement
check_placement

# repair on the new nets alone: buffers and sizes of new cells
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
foreach net $start_nets {
  if {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp -skip_vt_swap \
    -skip_size_down
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    dict set touched_cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        touch $net
      }
    }
  }
}

# routing of the nets whose pins changed
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# hold on the extracted wires, at the new D pins alone, as in the route stage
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
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[dict exists $patched [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
      lappend ends $path_end
    } else {
      puts [format "hold: %s at %.1f ps is on a start net" [get_full_name $pin] [get_property $path_end slack]]
    }
  }
  if {![llength $ends]} break
  global_route -start_incremental
  unset_dont_use [get_lib_cells $hold_cells]
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set cell [expr {$hold_margin - $slack < 12.0 ? "HB2xp67_ASAP7_75t_R" : "HB4xp67_ASAP7_75t_R"}]
    puts [format "hold: %s at %.1f ps gets a %s" [get_full_name $pin] $slack $cell]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_$index
    incr index
  }
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# the start's cells as they were, and none of them changed
set changed 0
foreach inst $start_insts cell $start_cells {
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $cell} {
    puts "eco: [plain_name $inst] was [lindex $cell 0] at [lrange $cell 1 2]"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed start cells were resized or moved"
}
foreach inst $start_insts status $start_status {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
foreach net $start_nets {
  $net setDoNotTouch 0
}

# fill
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

write_stage route
write_verilog $results/route.v
source [file dirname [info script]]/scan_chains.tcl
write_scan_chains $results/scan_chains.tsv

extract route
report_clock_skew > $reports/route_skew.txt
report_stage route
