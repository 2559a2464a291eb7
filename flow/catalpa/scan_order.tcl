# Each chain keeps its registers but takes them leaf by leaf of the clock tree: the registers
# of one leaf net follow each other, and the leaves come in the order in which the location
# stitch met them. Between registers on different leaves hold needs buffers at most links;
# within a leaf it has about 15 ps to spare. Neighbouring leaves are taken in groups, latest
# clock first, so that most steps between leaves go to an earlier clock, which helps hold.
set leaf_group 10
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]

proc chain_registers {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    set load [lindex [scan_loads $net] 0 0]
    if {[string match scan_out* $load]} {
      return $order
    }
    lappend order $load
    set net [[$load findITerm QN] getNet]
  }
}

proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0.0
}

# buffers and inverters that drive nothing, as the old links leave them
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]} continue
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

# new order of each chain, then the old links taken off
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set registers [chain_registers $chain]
  set positions [dict create]
  set index 0
  foreach inst $registers {
    dict lappend positions [[$inst findITerm CLK] getNet] $index
    incr index
  }
  set leaves {}
  dict for {net list} $positions {
    lappend leaves [list $net [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}] [leaf_arrival $net]]
  }
  set leaves [lsort -real -index 1 $leaves]
  set ranks [dict create]
  for {set first 0} {$first < [llength $leaves]} {incr first $leaf_group} {
    set group [lsort -real -decreasing -index 2 [lrange $leaves $first [expr {$first + $leaf_group - 1}]]]
    foreach leaf $group {
      dict set ranks [lindex $leaf 0] [dict size $ranks]
    }
  }
  set keyed {}
  set index 0
  foreach inst $registers {
    lappend keyed [list $inst [dict get $ranks [[$inst findITerm CLK] getNet]] $index]
    incr index
  }
  dict set orders $chain [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
  puts "scan: chain $chain takes [dict size $positions] leaves"

  foreach inst $registers {
    [$inst findITerm SI] disconnect
  }
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}
puts "scan: [remove_idle_buffers] buffers of the old links removed"

# the links in the new order
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
dict for {chain order} $orders {
  set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $feed
    set output [$inst findITerm QN]
    set feed [$output getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $feed
    }
    incr position
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set box [[lindex $order end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
