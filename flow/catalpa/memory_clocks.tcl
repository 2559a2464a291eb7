# Each memory gets a buffer of its own beside its clock pins, fed from the net of the register
# tree whose time suits it best: the pins should see the clock this much before the mean of
# the registers, which spares most hold buffers at the memory inputs and gives the read paths
# that time. Arrivals are the slow corner's, late.
set memory_lead 25.0
set distance_cost 0.5
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# nets of the tree below the clock mux, through buffers only, so none behind a clock gate
set tree_nets {}
set front [list $memory_root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend next $output
        lappend tree_nets [list $output $inst]
      }
    }
  }
  set front $next
}

set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} {
    set sum [expr {$sum + [arrival [$inst getName]/CLK]}]
    incr count
  }
}
set target [expr {$sum / $count - $memory_lead}]
set candidates [lmap item $tree_nets {
  lassign $item net driver
  lassign [$driver getLocation] x y
  list $net $x $y [arrival [$driver getName]/Y]
}]

proc best_feed {x y delay} {
  set best {}
  set best_cost inf
  foreach candidate $::candidates {
    lassign $candidate net cx cy at
    set cost [expr {abs($at + $delay - $::target) + $::distance_cost * (abs($cx - $x) + abs($cy - $y)) / $::dbu}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# a first choice by a guessed buffer delay, then a second by the delay each buffer shows
set buffers {}
set index 0
dict for {inst pins} $memory_clocks {
  set box [[lindex $pins 0] getBBox]
  set macro [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set x [expr {[$macro xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro xMax] + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$index"]
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set feed [best_feed $x $y 50.0]
  [$buffer findITerm A] connect [lindex $feed 0]
  lappend buffers [list $buffer $inst $x $y $feed]
  incr index
}
global_connect
estimate_parasitics -placement
foreach item $buffers {
  lassign $item buffer inst x y feed
  set pin [[lindex [dict get $memory_clocks $inst] 0] getMTerm]
  set delay [expr {[arrival [$inst getName]/[$pin getName]] - [lindex $feed 3]}]
  set better [best_feed $x $y $delay]
  if {[lindex $better 0] ne [lindex $feed 0]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $better 0]
  }
}
estimate_parasitics -placement
dict for {inst pins} $memory_clocks {
  set pin [[lindex $pins 0] getMTerm]
  puts [format "memory clock: %s/%s at %.1f ps, aim %.1f" [plain_name $inst] [$pin getName] \
    [arrival [$inst getName]/[$pin getName]] $target]
}
