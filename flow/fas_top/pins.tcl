# Top pins by edge, from the partitions' places

# A variant that keeps another release's pins places them from its plan
if {[info exists pin_plan]} {
  source [file join [file dirname [info script]] pins_from_plan.tcl]
  return
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# West: each host port beside its slice
foreach name $slices index {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  set low [expr {[microns [$box yMin]] + 1.0}]
  set high [expr {[microns [$box yMax]] - 1.0}]
  set_io_pin_constraint -pin_names [get_ports host${index}_*] -region left:$low-$high
}

# East: planes from the south, each credit port in its plane's band
set band [expr {$die_height / 8}]
for {set plane 0} {$plane < 8} {incr plane} {
  set low [expr {$plane * $band + $pin_corner_avoidance}]
  set high [expr {($plane + 1) * $band - $pin_corner_avoidance}]
  set_io_pin_constraint -pin_names [get_ports "plane${plane}_* credit${plane}_*"] -region right:$low-$high
}

# South: clock under the channel between the slice column and the scheduler, the rest east of it
set sched_box [[$block findInst $sched] getBBox]
set column_east [microns [[[$block findInst [lindex $slices 0]] getBBox] xMax]]
set clock_x [expr {($column_east + [microns [$sched_box xMin]]) / 2}]

# Clock pin on the M7 track nearest that point, where the trunk starts
set m7_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set clock_x [microns [expr {[lindex $m7_tracks 0] + round(($clock_x * [$block getDbUnitsPerMicron] - [lindex $m7_tracks 0]) / $m7_pitch) * $m7_pitch}]]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region bottom:[expr {$clock_x + 2}]-[expr {$clock_x + 20}]
set_io_pin_constraint -pin_names [get_ports ahb_*] -region bottom:[expr {$clock_x + 22}]-[expr {$die_width - $pin_corner_avoidance}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_avoidance
