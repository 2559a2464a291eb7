source flow/catalpa/setup.tcl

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
set dbu [$block getDbUnitsPerMicron]

# The grade drops into the slot of release 1.0, so its outline, memories, channels and pins
# are those of 1.0's routed layout, read from that DEF, and only the cells are placed anew.
set reference $::env(FLOORPLAN_REFERENCE)
set file [open $reference]
set def [read $file]
close $file

# outline
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def -> die_x1 die_y1
set margin 2.16
set core_width 324.00
set core_height 162.00
if {$die_x1 != round(($core_width + 2 * $margin) * $dbu) || $die_y1 != round(($core_height + 2 * $margin) * $dbu)} {
  error "floorplan: $reference has the die $die_x1 x $die_y1, not release 1.0's outline"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# memories at their places in release 1.0
set orientations {N R0 FN MY S R180 FS MX}
set placed 0
foreach {line name master x y orient} [regexp -all -inline -line \
    {^ *- (\S+) (fakeram_\w+|fakeregfile_\w+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;} $def] {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "floorplan: no $master named $name in the netlist"
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation [dict get $orientations $orient]
  $inst setPlacementStatus FIRM
  incr placed
}
set memory_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {$placed != $memory_count || $placed != 24} {
  error "floorplan: $placed memories placed from $reference, of $memory_count"
}

# the channels in front of the memories' pins, kept for hold buffers
set channels 0
foreach {line x0 y0 x1 y1} [regexp -all -inline -line \
    {^ *- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $def] {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  incr channels
}
if {$channels != 8} {
  error "floorplan: $channels memory channels in $reference, not 8"
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# pins at their places in release 1.0
set tech [$block getTech]
set pins 0
foreach {entry name layer dx0 dy0 dx1 dy1 x y} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE \w+\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
    $def] {
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm eq "NULL"} {
    error "floorplan: no port $name in the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
  $bpin setPlacementStatus PLACED
  incr pins
}
if {$pins != [llength [$block getBTerms]]} {
  error "floorplan: $pins pins read from $reference, of [llength [$block getBTerms]] ports"
}
puts "floorplan: $placed memories, $channels channels and $pins pins as in $reference"

# power grid and bumps
source flow/catalpa/pdn.tcl
source flow/catalpa/bumps.tcl

# scan flops
source flow/catalpa/scan_swap.tcl

# utilization, cells, taps and macros over the core
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "outline: core %.2f x %.2f um, %.0f um2 of cells, taps and macros, %.1f%% full" \
  $core_width $core_height $used_area [expr {100.0 * $used_area / ($core_width * $core_height)}]]

write_stage floorplan
report_design_area > $reports/floorplan.txt
