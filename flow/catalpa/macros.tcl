# cell area of each unit
# synthesis names registers by their unit but gates by number, so a gate joins the unit
# that most of its neighbours belong to, over nets of up to 32 pins
set unit_of [dict create]
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict for {unit pattern} $unit_patterns {
    if {[regexp $pattern [plain_name $inst]]} {
      dict set unit_of $inst $unit
      break
    }
  }
}
foreach net [$block getNets] {
  set insts [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $insts] > 32} continue
  foreach inst $insts {
    if {![dict exists $unit_of $inst] && ![[$inst getMaster] isBlock]} {
      dict lappend neighbours $inst {*}$insts
    }
  }
}
for {set round 0} {$round < 50 && [dict size $neighbours]} {incr round} {
  set found [dict create]
  dict for {inst others} $neighbours {
    set votes [dict create]
    foreach other $others {
      if {[dict exists $unit_of $other]} {
        dict incr votes [dict get $unit_of $other]
      }
    }
    if {[dict size $votes]} {
      dict set found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
  }
  if {![dict size $found]} break
  dict for {inst unit} $found {
    dict set unit_of $inst $unit
    dict unset neighbours $inst
  }
}
set unit_area [dict create]
dict for {unit pattern} $unit_patterns {
  dict set unit_area $unit 0.0
}
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "unit cell area (um2): [dict map {unit area} $unit_area {format %.0f $area}]"

# slices, west to east
# A core's macro column faces its own logic, and the map's columns face their compare logic
# in pairs, with the map's buffers and arbiter between the pairs. The stream units count twice
# their area, since their registers line up along 514 pins.
set slices {
  logic ingress 2.0
  core core0 east
  logic core0 1.0
  core core2 east
  logic core2 1.0
  way 0 east
  logic map 0.25
  way 1 west
  logic map 0.5
  way 2 east
  logic map 0.25
  way 3 west
  logic core1 1.0
  core core1 west
  logic core3 1.0
  core core3 west
  logic egress 2.0
}
set column_width 16.72
set channel 3.0
# Stacked macros stand apart by this much: where they abut, their M4 edges break the spacing
# rule and the pins next to the joint have no way in, and the gap lets wires cross the column
# on M2 and M4.
set stack_gap 2.7

# each strip first gets the channels of the pins that face it, then a share of the
# remaining width by cell area
set entries [lmap {kind name value} $slices {list $kind $name $value}]
set channels [lrepeat [llength $entries] 0]
set fixed_width 0.0
set logic_weight 0.0
for {set index 0} {$index < [llength $entries]} {incr index} {
  lassign [lindex $entries $index] kind name value
  if {$kind eq "logic"} {
    set logic_weight [expr {$logic_weight + $value * [dict get $unit_area $name]}]
    continue
  }
  set fixed_width [expr {$fixed_width + $column_width + 2 * $halo + $channel}]
  set faced [expr {$value eq "east" ? $index + 1 : $index - 1}]
  lset channels $faced [expr {[lindex $channels $faced] + 1}]
}
set spare_width [expr {$core_width - $fixed_width}]
if {$spare_width < 0} {
  error "core of $core_width um is too narrow for the memory columns"
}

# the orientation that puts a macro's pins, on its left edge in R0, on the given side
proc facing {side} {
  expr {$side eq "east" ? "MY" : "R0"}
}

proc place_memory {inst x y side} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $side]
  $inst setPlacementStatus FIRM
}

# soft blockage in front of a column's pins, kept for hold buffers
proc keep_channel {x y height side} {
  set width [expr {$::halo + $::channel}]
  set x0 [expr {$side eq "east" ? $x + $::column_width : $x - $width}]
  set dbu [$::block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x0 + $width) * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
  $blockage setSoft
}

set x $core_x0
set y $core_y0
foreach entry $entries strip_channels $channels {
  lassign $entry kind name value
  switch $kind {
    logic {
      set width [expr {$strip_channels * $channel + $spare_width * $value * [dict get $unit_area $name] / $logic_weight}]
      puts [format "strip %-8s x %7.2f to %7.2f" $name $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
    }
    core {
      # program below stack and context, whose pin edges line up with the program's;
      # the pending memory sits in the pocket beside the context, out of the logic's way
      set left [expr {$x + $halo}]
      set narrow [expr {$value eq "east" ? $left + 8.36 : $left}]
      set pocket [expr {$value eq "east" ? $left : $left + 16.72 - 6.08}]
      place_memory [find_memory $name program] $left $y $value
      place_memory [find_memory $name stack] $narrow [expr {$y + 84.0 + $stack_gap}] $value
      place_memory [find_memory $name context] $narrow [expr {$y + 112.0 + 2 * $stack_gap}] $value
      place_memory [find_memory $name pending] $pocket [expr {$y + 112.0 + 2 * $stack_gap + 5.6}] $value
      keep_channel $left $y [expr {140.0 + 2 * $stack_gap}] $value
      set x [expr {$left + $column_width + $halo}]
    }
    way {
      # value below key
      set left [expr {$x + $halo}]
      place_memory [find_memory map value $name] $left $y $value
      place_memory [find_memory map key $name] $left [expr {$y + 42.0 + $stack_gap}] $value
      keep_channel $left $y [expr {126.0 + $stack_gap}] $value
      set x [expr {$left + $column_width + $halo}]
    }
  }
}
