# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DEF naming the placed DEF,
# CHECK_NETLIST a netlist whose cells are counted too, and CHECK_ONLY the checks that count
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/results/place.def"}]
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
set only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : ""}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$memory.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]
set passed 0
set failed 0
set judged {}

proc verdict {name faults {figure ""}} {
  if {[llength $::only] && $name ni $::only} {
    return
  }
  lappend ::judged $name
  if {[llength $faults]} {
    incr ::failed
    puts "FAIL $name $figure"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
  } else {
    incr ::passed
    puts "PASS $name $figure"
  }
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# targets
# a range of its own for the floorplan at freeze (CHECK_UTILIZATION)
set utilization_range [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : {0.60 0.70}}]
set slvt_limit 0.35
set aspect_target 2.0
set aspect_tolerance 0.02
set halo 2.0
set channel 3.0
set macro_orients {R0 MY}
set north_pins {clk scan_clk rst_n scan_mode scan_en scan_in* scan_out*}
set signal_top M7
set supply_layers {M8 M9}
set registers_by_name {*DFF* SDF* DHL* DLL*}
# plain flops before scan insertion, scan flops after it
set swappable {DFFHQNx1_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
set asynchronous {u_reset_sync.*}

set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area [tcl::mathop::+ {*}[lmap inst $macros {expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}}]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# utilization, cells, taps and macros over the core
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict utilization [expr {$utilization < $low || $utilization > $high ? [list "outside $utilization_range"] : {}}] \
  [format "%.1f%%" [expr {100 * $utilization}]]

# macro orientation
set faults {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orients} {
    lappend faults "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation $faults "([llength $macros] macros)"

# halos: no cell within the halo of a macro
set faults {}
set reach [expr {round($halo * $dbu) - 1}]
set fences {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend fences [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] [$inst getName]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  set cx0 [$cell xMin]
  set cy0 [$cell yMin]
  set cx1 [$cell xMax]
  set cy1 [$cell yMax]
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 macro
    if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
      lappend faults "[$inst getName] at [um $cx0] [um $cy0] by $macro"
    }
  }
}
verdict halos $faults

# channels: the first microns in front of a macro's pins are kept for hold buffers, or
# belong to another macro
proc covered {x y} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set faults {}
set depth [expr {round(($halo + $channel / 2) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $depth : [$box xMin] - $depth}]
  foreach y [list [expr {[$box yMin] + [$box getDY] / 4}] [expr {[$box yMin] + 3 * [$box getDY] / 4}]] {
    if {![covered $x $y]} {
      lappend faults "[$inst getName] at [um $x] [um $y]"
    }
  }
}
verdict pin_channels $faults

# pin sides
set die [$block getDieArea]
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend faults "$name has no pin"
    continue
  }
  set side [side_of $bterm]
  set wanted ""
  if {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } else {
    foreach pattern $north_pins {
      if {[string match $pattern $name]} {
        set wanted north
      }
    }
  }
  if {$wanted eq ""} {
    lappend faults "$name belongs to no side"
  } elseif {$side ne $wanted} {
    lappend faults "$name on the $side side, not $wanted"
  } elseif {$side eq "north"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst $macros {
      set macro [$inst getBBox]
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} {
        lappend faults "$name above [$inst getName]"
      }
    }
  }
}
verdict pin_sides $faults "([llength [$block getBTerms]] ports)"

# layers: pins and signal wires at or under M7, supply straps on M8 and M9
set faults {}
set top [layer_number $signal_top]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# signal wiring is read from the DEF's NETS section, where each routed segment names its layer
set above {}
for {set level [expr {$top + 1}]} {[set layer [$tech findRoutingLayer $level]] ne "NULL"} {incr level} {
  lappend above [$layer getName]
}
set in_nets 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    foreach word $line {
      if {$word in $above} {
        lappend faults "signal wire on $word: [string range [string trim $line] 0 60]"
      }
    }
  }
}
close $channel
foreach net_name {VDD VSS} {
  set found {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend faults "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend found [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer $supply_layers {
    if {$layer ni $found} {
      lappend faults "$net_name has no strap on $layer"
    }
  }
}
# the flow's own settings
set setup [read [set file [open flow/catalpa/setup.tcl]]]
close $file
foreach variable {signal_layers clock_layers} {
  if {![regexp "set $variable (M\\d+)-(M\\d+)" $setup -> low high]} {
    lappend faults "flow/catalpa/setup.tcl sets no $variable"
  } elseif {[layer_number $high] > $top} {
    lappend faults "$variable in flow/catalpa/setup.tcl reach $high"
  }
}
verdict layers $faults

# scan: every register is an SDFH or can become one, but the asynchronous ones
set faults {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set register 0
  foreach pattern $registers_by_name {
    if {[string match $pattern [$master getName]]} {
      set register 1
    }
  }
  if {!$register} continue
  incr registers
  set name [string map {\\ {}} [$inst getName]]
  set ok 0
  foreach pattern $swappable {
    if {[string match $pattern [$master getName]]} {
      set ok 1
    }
  }
  foreach pattern $asynchronous {
    if {[string match $pattern $name] && [string match DFFASRHQN* [$master getName]]} {
      set ok 1
    }
  }
  if {!$ok} {
    lappend faults "$name is a [$master getName]"
  }
}
verdict scan_swappable $faults "($registers registers)"

# threshold voltage mix, by cell count without taps, fill and decap
proc vt_counts {masters} {
  set counts [dict create R 0 L 0 SL 0]
  foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc slvt_verdict {name counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
  set figure [format "%.1f%% (%d of %d cells; LVT %d, RVT %d)" [expr {100 * $share}] \
    [dict get $counts SL] $total [dict get $counts L] [dict get $counts R]]
  set faults {}
  if {$total == 0} {
    lappend faults "no cells of the kit"
  } elseif {$share > $::slvt_limit} {
    lappend faults "over [expr {round(100 * $::slvt_limit)}]%"
  }
  verdict $name $faults $figure
}

slvt_verdict slvt_share [vt_counts [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
if {$netlist_file ne ""} {
  set masters {}
  set file [open $netlist_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} {
      lappend masters $master
    }
  }
  close $file
  slvt_verdict slvt_share_netlist [vt_counts $masters]
}

# outline aspect, die width over height
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline_aspect [expr {abs($aspect / $aspect_target - 1) > $aspect_tolerance ? [list "not within [expr {round(100 * $aspect_tolerance)}]% of $aspect_target:1"] : {}}] \
  [format "%.3f:1 (die %s x %s um, core %s x %s um)" $aspect [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

foreach name $only {
  if {$name ni $judged} {
    incr failed
    puts "FAIL $name was not judged"
  }
}
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
