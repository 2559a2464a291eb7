# sixteen chains of equal length, one for each strip of registers from west to east;
# a chain runs down the western half of its strip and back up the eastern half, so that
# both of its ends lie near the north pins
set chain_count 16
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a run through a group of registers in bands, alternating in x, from the top or the bottom
proc snake {registers downward} {
  if {![llength $registers]} {
    return {}
  }
  set ys [lmap register $registers {lindex $register 2}]
  set xs [lmap register $registers {lindex $register 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {sqrt(2.0 * $width * $height / [llength $registers])}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands [dict create]
  foreach register $registers {
    set y [lindex $register 2]
    set index [expr {int(($downward ? $top - $y : $y - $bottom) / $band)}]
    dict lappend bands $index $register
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list $inst {*}[centre $inst]]
  }
}
set registers [lsort -integer -index 1 $registers]
set register_count [llength $registers]

set scan_enable [$block findNet scan_en]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $register_count / $chain_count}]
  set last [expr {($chain + 1) * $register_count / $chain_count - 1}]
  set strip [lrange $registers $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]
  lappend lengths [llength $order]

  # scan_in to the first register, each register's QN to the next one's SI
  set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach register $order {
    set inst [lindex $register 0]
    [$inst findITerm SI] connect $feed
    set output [$inst findITerm QN]
    set feed [$output getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $feed
    }
    incr position
  }

  # the last register drives scan_out through a buffer, in place of the tie cell
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [centre [lindex $order end 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $port_net
}
global_connect
puts "scan: $register_count registers in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
