# the chains as the netlist now holds them, for the shift simulation: each is traced from its
# scan_in through the buffers and inverters that repair added, to the SI pins and scan_out
proc scan_loads {net} {
  set found {}
  set inverters 0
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
        } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master -> kind]} {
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

proc write_scan_chains {file} {
  set block [ord::get_db_block]
  set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
  set out [open $file w]
  puts $out "# scan chains of catalpa, traced from the layout by flow/catalpa/scan_chains.tcl"
  puts $out "# An SDFH stores SI while scan_en is 1 and drives the inverse of what it stores on QN, which"
  puts $out "# feeds the next register's SI. inverters counts those on the way into a register's SI (or into"
  puts $out "# scan_out), and polarity is 1 where the register stores, or scan_out shows, the inverse of the"
  puts $out "# bit that entered at scan_in. Registers are named as in the netlist, without escapes."
  puts $out "chain\tposition\tregister\tinverters\tpolarity"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set polarity 0
    set position 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "scan: chain $chain has [llength $loads] loads after position $position"
      }
      lassign [lindex $loads 0] load inverters
      set polarity [expr {($polarity + $inverters) % 2}]
      if {$load eq "scan_out\[$chain\]"} {
        puts $out "$chain\t$position\t$load\t$inverters\t$polarity"
        break
      }
      if {[string match scan_out* $load]} {
        error "scan: chain $chain ends on $load"
      }
      puts $out "$chain\t$position\t[plain_name $load]\t$inverters\t$polarity"
      set net [[$load findITerm QN] getNet]
      set polarity [expr {1 - $polarity}]
      incr position
    }
  }
  close $out
}
