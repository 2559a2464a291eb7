source [file dirname [info script]]/setup.tcl
read_stage place
set block [ord::get_db_block]
estimate_parasitics -placement

# congestion, from a global route that is not kept
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion
report_design_area > $reports/place_analysis.txt

# supply drop at an estimate of power, with the memories at their access power
# M8 and M9 carry no resistance in the platform, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {master milliwatts} {fakeram_256x128 2.0 fakeram_256x64 1.2 fakeregfile_64x64 0.8 fakeregfile_32x46 0.5} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    }
  }
}
report_power -corner ss >> $reports/place_analysis.txt
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -append -file $reports/place_analysis.txt [list analyze_power_grid -net $net -corner ss \
    -vsrc $results/bumps_$net.vsrc -voltage_file $reports/place_drop_$net.csv]
}
