source [file dirname [info script]]/setup.tcl

# technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

read_verilog $::env(SYNTH_NETLIST)
link_design catalpa
read_sdc $sdc_file
source $platform/setRC.tcl
set block [ord::get_db_block]

# outline
# The frozen netlist with its scan flops has 15,943 um2 of cells, 318 um2 of taps and 16,326 um2
# of macros, 62.1% of a core of 324.00 x 162.00 um (6,000 sites by 600 rows), twice as wide as
# tall. The outline stays fixed so that pins and bumps hold still, and the run stops once the
# scanned netlist strays from that share.
set utilization 0.62
set core_width 324.00
set core_height 162.00
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros
source [file dirname [info script]]/macros.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# pins, power grid and bumps
source [file dirname [info script]]/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/bumps.tcl

# scan flops
source [file dirname [info script]]/scan_swap.tcl

# utilization at freeze, cells, taps and macros over the core
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set share [expr {$used_area / ($core_width * $core_height)}]
puts [format "outline: core %.2f x %.2f um, %.0f um2 of cells, taps and macros, %.1f%% full" \
  $core_width $core_height $used_area [expr {100 * $share}]]
if {abs($share - $utilization) > 0.01} {
  error "the scanned netlist fills [format %.1f [expr {100 * $share}]]% of the core, not 62%: size the outline anew"
}

write_stage floorplan
report_design_area > $reports/floorplan.txt
