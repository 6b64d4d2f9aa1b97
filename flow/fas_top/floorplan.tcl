# fas_top floorplan

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(TOP_NETLIST)
link_design fas_top
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Partitions, found by their masters
set slices {}
set scheds {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fas_slice { lappend slices [$inst getName] }
    fas_sched { lappend scheds [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || [llength $scheds] != 1} {
  error "expected four fas_slice and one fas_sched instances, found '$slices' and '$scheds'"
}
set sched [lindex $scheds 0]

set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set sched_master [[$block findInst $sched] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set sched_width [microns [$sched_master getWidth]]
set sched_height [microns [$sched_master getHeight]]

# Outline
# The core's height is the slice column with a margin at each end. Its width adds the scheduler
# and the crossbar column, whose width is set by the slices' beat buses running north and south.
# A thin ring outside the core keeps the grid's snapped strap ends inside the die.
set column_height [expr {4 * $slice_height + 3 * $slice_gap}]
set core_height [snap_up [expr {$column_height + 2 * $edge_margin}] $row_height]
set core_width [snap_up [expr {$west_margin + $slice_width + $sched_gap + $sched_width + $crossbar_width}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set partition_area [expr {4 * $slice_width * $slice_height + $sched_width * $sched_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
file mkdir $::env(TOP_RESULTS)/reports
set outline [open $::env(TOP_RESULTS)/reports/outline.txt w]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline [format "slice_column_um %.3f" $column_height]
puts $outline [format "partition_area_um2 %.1f" $partition_area]
puts $outline [format "top_cell_area_um2 %.1f" $cell_area]
puts $outline [format "top_cell_area_at_56pct_um2 %.1f" [expr {$cell_area / 0.56}]]
puts $outline [format "utilization_pct %.2f" [expr {100.0 * ($partition_area + $cell_area) / ($core_width * $core_height)}]]
close $outline

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Partitions on the pin tracks
# Every routing layer of the kit takes pins on its tracks only, so a partition is moved up and to
# the right, by less than 0.2 um, to where most of its pins meet the top's tracks. A mirrored
# partition cannot have both its M4 and its M6 pins on track, because the two track grids are
# not symmetric under the mirror, so it keeps the layer with more pins on track.
proc place_on_tracks {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set counts {}
  set pins {x 0 y 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set axis y
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set axis x
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
      dict incr pins $axis
      set shift [expr {(([lindex $tracks 0] - $centre) % $pitch + $pitch) % $pitch}]
      for {set step $shift} {$step < 192} {incr step $pitch} {
        dict incr counts $axis,$step
      }
    }
  }
  foreach axis {x y} {
    set best($axis) 0
    set most($axis) -1
    for {set step 0} {$step < 192} {incr step} {
      if {[dict exists $counts $axis,$step] && [dict get $counts $axis,$step] > $most($axis)} {
        set most($axis) [dict get $counts $axis,$step]
        set best($axis) $step
      }
    }
  }
  set x [expr {$x + double($best(x)) / $dbu}]
  set y [expr {$y + double($best(y)) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%s: %d of %d pins on x tracks, %d of %d on y tracks" $name \
    [expr {max(0, $most(x))}] [dict get $pins x] [expr {max(0, $most(y))}] [dict get $pins y]]
  return [list $x $y]
}

# Slice column at the west edge, host port 0 to the south
# Places count from the core's corner. The two southern slices are mirrored so that their beat
# pins face away from the scheduler.
set slice_x [expr {$core_margin + [snap_up $west_margin $site_width]}]
set slice_y [expr {$core_margin + $edge_margin}]
foreach name $slices orientation {MX MX R0 R0} {
  lassign [place_on_tracks $name $slice_x $slice_y $orientation] x y
  set slice_y [expr {$y + $slice_height + $slice_gap}]
}

# Scheduler beside the column at mid-height
set sched_x [expr {$slice_x + $slice_width + $sched_gap}]
set sched_y [expr {$core_margin + $edge_margin + ($column_height - $sched_height) / 2}]
place_on_tracks $sched $sched_x $sched_y R0

# Plain channels between partitions may be at most 10 um wide
# Each partition is measured to its nearest neighbour to the east and to the north.
set partition_boxes {}
foreach name [concat $slices $sched] {
  set box [[$block findInst $name] getBBox]
  lappend partition_boxes [list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach first $partition_boxes {
  lassign $first name x0 y0 x1 y1
  foreach direction {east north} {
    set nearest ""
    foreach second $partition_boxes {
      lassign $second other u0 v0 u1 v1
      if {$direction eq "east" && $u0 >= $x1 && $v0 < $y1 && $y0 < $v1} {
        set gap [expr {$u0 - $x1}]
      } elseif {$direction eq "north" && $v0 >= $y1 && $u0 < $x1 && $x0 < $u1} {
        set gap [expr {$v0 - $y1}]
      } else {
        continue
      }
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set nearest [list $other $gap]
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest other gap
    puts [format "Channel %s to %s: %.2f um" $name $other $gap]
    if {$gap > 10.0 + 1e-6} {
      error [format "channel from %s to %s is %.2f um, over 10 um" $name $other $gap]
    }
  }
}

source [file join [file dirname [info script]] pins.tcl]

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Scan flops in place of the plain ones, as in the partitions
source [file join [file dirname [info script]] .. common scan_swap.tcl]

source [file join [file dirname [info script]] pdn.tcl]
if {[info exists pin_plan]} {
  clock_pin_clear_of_straps
}

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $::env(TOP_RESULTS)/1_floorplan.odb
write_def $::env(TOP_RESULTS)/1_floorplan.def
