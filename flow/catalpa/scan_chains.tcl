# orders, links and the record of the scan chains, for the stitch, the order by the clock
# tree and the shift simulation

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macro columns as spans of x; the slice of a point counts the columns west of it
proc macro_columns {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set columns {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $columns] && $low <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
    } else {
      lappend columns $span
    }
  }
  return $columns
}

proc slice_of {x columns} {
  set slice 0
  foreach column $columns {
    lassign $column low high
    if {$x > ($low + $high) / 2} {
      incr slice
    }
  }
  return $slice
}

# a run through items {object x y} in bands, alternating in x, from the top or the bottom
proc snake {items downward} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set band [expr {sqrt(2.0 * $width * max(1, $top - $bottom) / [llength $items])}]
  set bands [dict create]
  foreach item $items {
    set y [lindex $item 2]
    dict lappend bands [expr {int(($downward ? $top - $y : $y - $bottom) / $band)}] $item
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    lappend order {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Items of one chain take the slices between macro columns one after the other, down one and
# up the next, so that the chain crosses a column only where it turns; within one slice they
# go down the western half and up the eastern half. Both ends then lie near the north pins.
proc chain_order {items columns} {
  set groups [dict create]
  foreach item [lsort -integer -index 1 $items] {
    dict lappend groups [slice_of [lindex $item 1] $columns] $item
  }
  set groups [dict values $groups]
  if {[llength $groups] == 1} {
    set items [lindex $groups 0]
    set half [expr {[llength $items] / 2}]
    set groups [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
  }
  set order {}
  set downward 1
  foreach group $groups {
    lappend order {*}[snake $group $downward]
    set downward [expr {!$downward}]
  }
  return $order
}

# scan_in, behind its port buffer once there is one, to the first register, each register's QN
# to the next one's SI, and the last one's QN to scan_out through an AND with scan_mode, so
# that scan_out stays low in functional operation as the RTL has it, also where the last
# register has no reset. A buffer drives the port; neither cell is left to repair, so both
# stand at the pin, and the long wire from the last register is repair's to buffer.
proc link_chain {chain registers} {
  set block [ord::get_db_block]
  set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$feed getITerms] {
    if {[[$iterm getInst] isDoNotTouch] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set position 0
  foreach inst $registers {
    [$inst findITerm SI] connect $feed
    set output [$inst findITerm QN]
    set feed [$output getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $feed
    }
    incr position
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$block getDbUnitsPerMicron], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$block getDbUnitsPerMicron], ([$pin yMin] + [$pin yMax]) / 2))}]
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$gate findITerm A] connect $feed
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect [$port getNet]
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
}

# buffers, inverters and tie cells that drive nothing, as the old links and the tied scan
# outputs leave them
proc remove_idle_cells {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB\d|INV|CKINV|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc chain_count {} {
  llength [lsearch -all [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in\[*}]
}

# the loads of a scan net through the buffers and inverters that repair added and the gates
# before scan_out: SI pins and scan_out ports, each with the inverters on its way
proc scan_loads {net} {
  set found {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverters
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list [$bterm getName] $inverters]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $inverters]
        } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master -> kind] ||
                  ([regexp {^scan_out_(gate)_} [$inst getName] -> kind] && [[$iterm getMTerm] getName] eq "A")} {
          set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverters + [string match *INV $kind]}]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# the registers of a chain in their order, traced from scan_in
proc chain_registers {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan: chain $chain has [llength $loads] loads after position [llength $order]"
    }
    set load [lindex $loads 0 0]
    if {$load eq "scan_out\[$chain\]"} {
      return $order
    }
    if {[string match scan_out* $load]} {
      error "scan: chain $chain ends on $load"
    }
    lappend order $load
    set net [[$load findITerm QN] getNet]
  }
}

# the record for the shift simulation
proc write_scan_chains {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# scan chains of catalpa, traced from the layout by flow/catalpa/scan_chains.tcl"
  puts $out "# An SDFH stores SI while scan_en is 1 and drives the inverse of what it stores on QN, which"
  puts $out "# feeds the next register's SI. inverters counts those on the way into a register's SI (or into"
  puts $out "# scan_out), and polarity is 1 where the register stores, or scan_out shows, the inverse of the"
  puts $out "# bit that entered at scan_in. Registers are named as in the netlist, without escapes."
  puts $out "chain\tposition\tregister\tinverters\tpolarity"
  for {set chain 0} {$chain < [chain_count]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set polarity 0
    set position 0
    foreach inst [concat [chain_registers $chain] [list "scan_out\[$chain\]"]] {
      set inverters [lindex [scan_loads $net] 0 1]
      set polarity [expr {($polarity + $inverters) % 2}]
      if {[string match scan_out* $inst]} {
        puts $out "$chain\t$position\t$inst\t$inverters\t$polarity"
        break
      }
      puts $out "$chain\t$position\t[plain_name $inst]\t$inverters\t$polarity"
      set net [[$inst findITerm QN] getNet]
      set polarity [expr {1 - $polarity}]
      incr position
    }
  }
  close $out
}
