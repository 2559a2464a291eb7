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
# About 14,400 um2 of cells, 310 um2 of taps and 16,326 um2 of macros fill 62% of a core of
# 315.90 x 158.22 um (5,850 sites by 586 rows), twice as wide as tall. The outline stays fixed
# so that pins and bumps hold still; the run stops if the netlist strays far from that share.
set utilization 0.62
set core_width 315.90
set core_height 158.22
set tap_area 310.0
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set share [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% full" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $share}]]
if {abs($share - $utilization) > 0.03} {
  error "the netlist fills [format %.1f [expr {100 * $share}]]% of the core, not about 62%: size the outline anew"
}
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

write_stage floorplan
report_design_area > $reports/floorplan.txt
