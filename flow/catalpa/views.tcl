set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views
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
if {[info exists ::env(VIEW_MODE)]} {
  set ::clock_tree_built 1
  read_sdc constraints/catalpa_$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/catalpa_$::env(VIEW_MODE).sdc
  exit
}

# functional constraints without the input drivers
# The timing model would add the clock port's driver to every arc, so the chip level would
# read each arc about 25 ps slow and its hold that much too good.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/catalpa_func.sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
set_propagated_clock [all_clocks]
read_spef $results/route.spef

set name catalpa_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib

# the views without a corner, once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/catalpa.lef
  write_verilog $views/catalpa.v
}
