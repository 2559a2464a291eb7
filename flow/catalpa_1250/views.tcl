set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $results/views
file mkdir $views
set mode_sdc [dict create func constraints/catalpa_1250_func.sdc shift constraints/catalpa_shift.sdc]
set_thread_count $::env(NUM_CORES)

# one corner a session
# With two corners loaded, the fast view takes the slow corner's clock-to-output, which would
# hide hold misses at the chip level.
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}
foreach vt {R L SL} {
  foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                   SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt @ $corner] $pattern]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $results/route.odb

# a mode's constraints as the timer holds them, from a session of their own
if {[info exists ::env(VIEW_SDC)]} {
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/catalpa_$mode.sdc
  exit
}

# parasitics of the corner
# The kit has one set of extraction rules, so every corner's extraction gives each net the same
# capacitance. The resistor networks of a few dozen nets still come out split differently from
# one corner's session to another, so each corner keeps its own file, and its models are
# timed on it.
set suffix [string tolower $corner]
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/catalpa_$suffix.spef
}

# constraints without the input drivers
# The timing model would add the clock port's driver to every arc, so the chip level would
# read each arc about 25 ps slow and its hold that much too good.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
set_propagated_clock [all_clocks]
read_spef $views/catalpa_$suffix.spef

set name [expr {$mode eq "func" ? "catalpa_$suffix" : "catalpa_${mode}_$suffix"}]
write_timing_model -library_name $name $views/$name.lib

if {$corner ne "TT" || $mode ne "func"} {
  exit
}

# netlist for timing, without taps and fill
write_verilog -remove_cells {TAPCELL_* FILLER*} $views/catalpa.v

# abstract
# Only the M8 and M9 mesh is the chip's to connect to, so the supply shapes below M8 are taken
# out of this session's copy before the abstract is written, and M1 to M7 then hold obstructions
# alone. The writer still covers M8 and M9 with an obstruction under the supply pins, as it does
# every layer in use.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$box getTechLayer] getName]
      }
      if {$bottom ni {M8 M9}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $views/catalpa.lef

# netlist for lvs, with every cell and the supplies as ports
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
}
write_verilog -include_pwr_gnd $views/catalpa_lvs.v
