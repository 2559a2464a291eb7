# Each chain keeps its registers but takes them leaf by leaf of the clock tree, with the leaves
# in the order of chain_order by where their registers lie. Between registers on different
# leaves hold needs buffers at most links, within a leaf it keeps 5 ps or more. Leaves
# next to each other go in groups, latest clock first, so that most steps between leaves go to
# an earlier clock, which helps hold too.
set leaf_group 4
set columns [macro_columns]

proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0.0
}

# the new order of each chain, then the old links taken off
set orders {}
for {set chain 0} {$chain < [chain_count]} {incr chain} {
  set registers [chain_registers $chain]
  set members [dict create]
  foreach inst $registers {
    dict lappend members [[$inst findITerm CLK] getNet] [list $inst {*}[centre $inst]]
  }
  set leaves {}
  dict for {net items} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
    lappend leaves [list $net $x $y]
  }
  set leaves [chain_order $leaves $columns]
  set order {}
  for {set first 0} {$first < [llength $leaves]} {incr first $leaf_group} {
    set group [lrange $leaves $first [expr {$first + $leaf_group - 1}]]
    set group [lsort -real -decreasing -index 3 [lmap leaf $group {list {*}$leaf [leaf_arrival [lindex $leaf 0]]}]]
    foreach leaf $group {
      lappend order {*}[lmap item [snake [dict get $members [lindex $leaf 0]] 1] {lindex $item 0}]
    }
  }
  dict set orders $chain $order
  puts "scan: chain $chain takes [llength $leaves] leaves"

  foreach inst $registers {
    [$inst findITerm SI] disconnect
  }
  foreach name [list scan_out_gate_$chain scan_out_buffer_$chain] {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy [$block findNet scan_out_gated_$chain]
}
puts "scan: [remove_idle_cells] buffers of the old links removed"
dict for {chain order} $orders {
  link_chain $chain $order
}
