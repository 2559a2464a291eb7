set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/catalpa_layout.sdc"}]
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

source [file dirname [info script]]/../lib/stage.tcl

set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}
set vts {R L SL}

# corners
# the memories have one typical view, read at both corners under the derates of the constraints
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt $vts {
    foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                     SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
      set name [string map [list * $vt @ $tag] $pattern]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}

# cells kept out of repair, as in synthesis but for the scan flops, which repair may size
# once the plain ones are swapped
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDFL* ICG*}
# but for the hold buffers in hold repair, where one does the work of two or three BUFx2
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# rows stop this far short of every macro
set halo 2.0

# layers
set signal_layers M2-M7
set clock_layers M4-M7

# units and memories by instance name
set unit_patterns {
  ingress {^u_(ingress|csr)\.}
  core0 {^g_core\[0\]\.}
  core1 {^g_core\[1\]\.}
  core2 {^g_core\[2\]\.}
  core3 {^g_core\[3\]\.}
  map {^u_map_engine\.}
  egress {^u_egress\.}
}
set memory_roles {
  program {fakeram_256x128 {\.program_memory\.}}
  stack {fakeregfile_64x64 {\.stack_memory\.}}
  context {fakeregfile_64x64 {\.context_memory\.}}
  pending {fakeregfile_32x46 {\.pending_memory\.}}
  key {fakeram_256x128 {\.u_key\.}}
  value {fakeram_256x64 {\.u_value\.}}
}
