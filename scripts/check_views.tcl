set platform $::env(PLATFORM_DIR)
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
sta::set_thread_count $::env(CHECK_THREADS)

# the routed block, or its model under a wrapper of the same ports
if {$::env(CHECK_SIDE) eq "block"} {
  foreach vt {R L SL} {
    foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                     SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt @ $corner] $pattern]
    }
  }
  foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  read_verilog $views/catalpa.v
  link_design catalpa
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design catalpa_model
}

# functional constraints as the models were written, without input drivers
# The budgets count from the clock pin here, not from the mean arrival at the registers, since
# the model has no registers to take a mean over. Both sides get the same numbers, so every
# slack below is off the sign-off figure by the same mean arrival on both.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/catalpa_func.sdc"}]
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc $func_sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
set_propagated_clock [all_clocks]

# The model's check tables already hold the derates, but its delay arcs do not, so the derates
# of the constraints stay on both sides, as they would at the chip level.
if {$::env(CHECK_SIDE) eq "block"} {
  read_spef $views/catalpa_[string tolower $corner].spef
}

# worst slack of the paths from each input and to each output
proc worst {args} {
  set slack INF
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path_end slack]
    if {$slack eq "INF" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set file [open $out.part w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  puts $file "input $name [worst -from $port] [worst -from $port -path_delay min]"
}
foreach port [all_outputs] {
  puts $file "output [get_full_name $port] [worst -to $port] [worst -to $port -path_delay min]"
}
close $file
file rename -force $out.part $out
