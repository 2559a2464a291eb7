# sixteen chains of equal length, one for each strip of registers from west to east, each in
# the order of chain_order
set chain_count 16
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list $inst {*}[centre $inst]]
  }
}
set registers [lsort -integer -index 1 $registers]
set register_count [llength $registers]
set columns [macro_columns]

# the tie cells and buffers that held scan_out low make way for the chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}
remove_idle_cells

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $register_count / $chain_count}]
  set last [expr {($chain + 1) * $register_count / $chain_count - 1}]
  set order [lmap item [chain_order [lrange $registers $first $last] $columns] {lindex $item 0}]
  link_chain $chain $order
  lappend lengths [llength $order]
}
global_connect
puts "scan: $register_count registers in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
