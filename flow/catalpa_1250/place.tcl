source flow/catalpa/setup.tcl
read_stage floorplan
set block [ord::get_db_block]
set density 0.65

# scan chains follow a first placement of the cells; the pins stay where release 1.0 has them
global_placement -skip_io -density $density
source flow/catalpa/scan_chains.tcl
source flow/catalpa/scan_stitch.tcl

# Every port that meets logic gets a buffer behind its pin, found over the block's ports so
# that none is missed. clk is left to the clock mux at its pin, where the tree starts, and the
# scan outputs already end on kept buffers. The buffers are kept too, since setup repair may
# take out a buffer on a port net.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name port_buffer_$name -net_name port_$name]
  set_dont_touch $buffer
  incr port_buffers
}
puts "ports: $port_buffers buffered at their pins"

# timing-driven placement and repair
global_placement -timing_driven -density $density

# the clock mux goes just below the clk pin, where the tree will start
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_x [expr {([[$clk_pin getBBox] xMin] + [[$clk_pin getBBox] xMax]) / 2}]
set clk_y [expr {[[$block getCoreArea] yMax] - 2 * [$block getDbUnitsPerMicron]}]
set muxes [lsort -unique [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {$iterm getInst}]]
foreach inst $muxes {
  $inst setLocation $clk_x $clk_y
  puts "clock mux [plain_name $inst] placed below the clk pin"
}

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

write_scan_chains $results/scan_chains.tsv

report_stage place
write_stage place
