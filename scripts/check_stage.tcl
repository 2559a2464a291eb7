# openroad -no_init -exit scripts/check_stage.tcl, with STAGE_DEF naming a stage's DEF,
# STAGE_CLOCKS "ideal" before the clock tree or "propagated" after it, STAGE_ROUTED 1 once routed
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(STAGE_DEF)
set propagated [expr {$::env(STAGE_CLOCKS) eq "propagated"}]
set routed [expr {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)}]
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {R L SL} {
    foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                     SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt @ $tag] $pattern]
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}
read_def $def_file

# constraints
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/catalpa_func.sdc"}]
puts "BEGIN sdc"
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
puts "END sdc"
if {$propagated} {
  set_propagated_clock [all_clocks]
}
# a routed stage is timed with the parasitics extracted beside its DEF
set spef [file rootname $def_file].spef
if {$routed && [file exists $spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
} elseif {$routed} {
  error "no extracted parasitics at $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

puts "BEGIN check_setup"
check_setup -verbose
puts "END check_setup"

# slack
puts "CHECK setup_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]]"
if {$propagated} {
  puts "CHECK hold_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]"
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
}
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1

# macros inside the core, placed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ILLEGAL [$inst getName] outside the core or not placed"
    incr illegal
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      puts "ILLEGAL [$inst getName] overlaps another macro"
      incr illegal
    }
  }
  lappend boxes $box
}
puts "CHECK illegal_macros $illegal"

# supply pins on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$unconnected < 10} {
        puts "UNCONNECTED [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts "CHECK unconnected_supply $unconnected"

# signal nets without wires
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      if {$unrouted < 10} {
        puts "UNROUTED [$net getName]"
      }
      incr unrouted
    }
  }
  puts "CHECK unrouted_nets $unrouted"
}
