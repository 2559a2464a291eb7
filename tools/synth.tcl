# gatesyn tools/synth.tcl NETLIST REPORTS SDC RTL...
lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# libraries, slow corner
# the first file sets the units, so the memories in ns come last
foreach vt {R L SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# cells kept out
# plain registers map to DFFHQN only, so that scan can swap each for SDFH later.
# DFFASRHQNx1 stays free because the reset synchronizer needs an asynchronous clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# registers stay as written, for the sign-off check against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top catalpa {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize

file mkdir $reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
