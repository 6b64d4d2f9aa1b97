# Top pins from a pin plan (a variant that keeps another release's pins)
# East and west pins keep the plan's layer and height. South pins keep their layer and order: the
# clock stays on the M7 track under the channel between the slice column and the scheduler, and
# the rest are spread east of it as in the plan, scaled to the room that this die leaves, on their
# layer's tracks and at least two tracks apart.

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set dbu [$block getDbUnitsPerMicron]

set plan_file [open $pin_plan]
set plan {}
foreach line [split [read $plan_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name edge layer position along depth
  if {$edge ni {west east south}} {
    error "pin plan: $name on the $edge edge, which this top does not use"
  }
  lappend plan [list $name $edge $layer $position $along $depth]
}
close $plan_file
set planned [lmap pin $plan { lindex $pin 0 }]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] ni $planned} {
    error "pin plan: no place for pin [$port getName]"
  }
}

# Clock pin under the channel, as the top's own pin script places it
set sched_box [[$block findInst $sched] getBBox]
set column_east [microns [[[$block findInst [lindex $slices 0]] getBBox] xMax]]
set clock_x [expr {($column_east + [microns [$sched_box xMin]]) / 2}]
set m7_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set clock_x [microns [expr {[lindex $m7_tracks 0] + round(($clock_x * $dbu - [lindex $m7_tracks 0]) / $m7_pitch) * $m7_pitch}]]

# Scale of the south edge east of the clock
set plan_clock ""
set plan_last 0.0
foreach pin $plan {
  lassign $pin name edge layer position
  if {$edge ne "south"} continue
  if {$name eq "clk"} {
    set plan_clock $position
  } else {
    set plan_last [expr {max($plan_last, $position)}]
  }
}
set scale [expr {($die_width - $pin_corner_avoidance - $clock_x) / ($plan_last - $plan_clock)}]

# South pins in the plan's order: each at its scaled place, on its layer's next track, east of
# the pin before it and two tracks past the pin before it on its layer; then pulled back from the
# corner where the last ones would pass it
set south {}
foreach pin [lsort -real -index 3 $plan] {
  lassign $pin name edge layer position
  if {$edge eq "south" && $name ne "clk"} {
    lappend south [list $name $layer [expr {($clock_x + ($position - $plan_clock) * $scale) * $dbu}]]
  }
}
set grid [dict create]
foreach layer [lsort -unique [lmap pin $south { lindex $pin 1 }]] {
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX]
  dict set grid $layer [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
proc track_at {grid layer x direction} {
  lassign [dict get $grid $layer] first pitch
  set steps [expr {($x - $first) / double($pitch)}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {$first + int($steps) * $pitch}
}

set placed {}
set previous -1
set previous_on [dict create]
foreach pin $south {
  lassign $pin name layer target
  set pitch [lindex [dict get $grid $layer] 1]
  set low [expr {max($target, $previous + 1)}]
  if {[dict exists $previous_on $layer]} {
    set low [expr {max($low, [dict get $previous_on $layer] + 2 * $pitch)}]
  }
  set x [track_at $grid $layer $low up]
  lappend placed $x
  set previous $x
  dict set previous_on $layer $x
}
set next [expr {round(($die_width - $pin_corner_avoidance) * $dbu) + 1}]
set next_on [dict create]
for {set i [expr {[llength $south] - 1}]} {$i >= 0} {incr i -1} {
  set layer [lindex $south $i 1]
  set pitch [lindex [dict get $grid $layer] 1]
  set high [expr {min([lindex $placed $i], $next - 1)}]
  if {[dict exists $next_on $layer]} {
    set high [expr {min($high, [dict get $next_on $layer] - 2 * $pitch)}]
  }
  set x [track_at $grid $layer $high down]
  lset placed $i $x
  set next $x
  dict set next_on $layer $x
}
if {[llength $placed] && [lindex $placed 0] <= round($clock_x * $dbu)} {
  error "pin plan: the south pins do not fit east of the clock"
}
set south_track [dict create]
foreach pin $south x $placed {
  dict set south_track [lindex $pin 0] [microns $x]
}

foreach pin [lsort -real -index 3 $plan] {
  lassign $pin name edge layer position along depth
  switch $edge {
    west {
      set location [list [expr {$depth / 2}] $position]
      set size [list $depth $along]
    }
    east {
      set location [list [expr {$die_width - $depth / 2}] $position]
      set size [list $depth $along]
    }
    south {
      if {$name eq "clk"} {
        set x $clock_x
      } elseif {[dict exists $south_track $name]} {
        set x [dict get $south_track $name]
      } else {
        error "pin plan: no track for $name"
      }
      set location [list $x [expr {$depth / 2}]]
      set size [list $along $depth]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
puts [format "Pins from the plan: %d, south edge scaled by %.3f east of the clock at %.3f um" \
  [llength $plan] $scale $clock_x]

# Clock pin clear of the grid
# The grid fills the channel beside the scheduler with straps of its own, and in the narrow top
# one of them lay on the clock pin's track, so that the trunk ran beside its own pin. Once the
# grid is built, the clock pin moves to the M7 track nearest the channel's middle that keeps two
# tracks from every M7 strap in the channel.
proc clock_pin_clear_of_straps {} {
  global block slices sched
  set dbu [$block getDbUnitsPerMicron]
  set left [[[$block findInst [lindex $slices 0]] getBBox] xMax]
  set right [[[$block findInst $sched] getBBox] xMin]
  set m7 [[ord::get_db] getTech]
  set m7 [$m7 findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m7} continue
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set middle [expr {($left + $right) / 2}]
  set candidates {}
  foreach x $tracks {
    if {$x < $left + 2 * $pitch || $x > $right - 2 * $pitch} continue
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$x > $low - 2 * $pitch && $x < $high + 2 * $pitch} {
        set clear 0
      }
    }
    if {$clear} {
      lappend candidates [list [expr {abs($x - $middle)}] $x]
    }
  }
  if {![llength $candidates]} {
    error "clock pin: no M7 track in the channel is clear of the straps"
  }
  set x [lindex [lsort -integer -index 0 $candidates] 0 1]

  set pin [[$block findBTerm clk] getBPins]
  set box [lindex [[lindex $pin 0] getBoxes] 0]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set depth [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  place_pin -pin_name clk -layer M7 -location [list [expr {double($x) / $dbu}] [expr {$depth / 2}]] \
    -pin_size [list $width $depth] -force_to_die_boundary
  puts [format "Clock pin at %.3f um, clear of %d M7 straps in the channel" [expr {double($x) / $dbu}] [llength $straps]]
}
