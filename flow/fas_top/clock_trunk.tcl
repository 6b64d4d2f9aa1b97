# Clock trunk of the top, sourced at clock tree time on the placed design

set block [ord::get_db_block]

# microns and pin_location come from the shared procedures, which the stage sources first.
# Sinks on the clock net
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set register_iterms {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set partition_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend register_iterms $iterm
  }
}
if {[dict size $partition_pins] != 5} {
  error "clock trunk: expected five partition clock pins, found [dict keys $partition_pins]"
}

# Register groups, each behind a root of its own
# Where the scheduler is tall, a root east of it reached the registers west of its east edge
# (the pipeline flops in the channel and the slave south of it) only round its end, 35 ps later
# than the rest. With registers_west_of_scheduler set, those registers get a root of their own.
set register_groups [dict create registers $register_iterms]
if {[info exists registers_west_of_scheduler] && $registers_west_of_scheduler} {
  set sched_east [microns [[[[dict get $partition_pins u_sched] getInst] getBBox] xMax]]
  set east {}
  set west {}
  foreach iterm $register_iterms {
    lassign [pin_location $iterm] x y
    if {$x < $sched_east} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  set register_groups [dict create registers $east registers_west $west]
}
set register_pins [dict map {group iterms} $register_groups {
  lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
}]

# Plan
# The trunk runs north on M7 from the clock pin, up the channel beside the scheduler, to a split
# at the column's mid-height, so that most of the insertion is shared. Matched branches go on to
# a sub-split between each pair of slices, to the scheduler, and to the root of the top's own
# registers, which alone get a tree from the tree builder.
lassign [$clock_port getFirstPinLocation] found port_x port_y
set trunk_x [microns $port_x]
set slice_y {}
foreach name [lsort -dictionary [dict keys $partition_pins]] {
  lassign [pin_location [dict get $partition_pins $name]] x y
  if {[string match u_slice* $name]} {
    lappend slice_y $y
  }
}
lassign [lsort -real $slice_y] y0 y1 y2 y3
set split_y [expr {($y1 + $y2) / 2}]
set south_y [expr {($y0 + $y1) / 2}]
set north_y [expr {($y2 + $y3) / 2}]

set root_location {}
dict for {group iterms} $register_groups {
  set register_x 0.0
  set register_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set register_x [expr {$register_x + $x}]
    set register_y [expr {$register_y + $y}]
  }
  set register_x [expr {$register_x / [llength $iterms]}]
  set register_y [expr {$register_y / [llength $iterms]}]
  dict set root_location $group [list $register_x $register_y]
  puts [format "Clock trunk: pin at %.1f, split at (%.1f, %.1f), sub-splits at %.1f and %.1f, %s root at (%.1f, %.1f)" \
    $trunk_x $trunk_x $split_y $south_y $north_y $group $register_x $register_y]
}

# Branches, from the sinks back to the split
set trunk_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set trunk_step 60.0
set built {}

proc add_buffer {cell loads location name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
  lappend ::built $inst
  return $inst
}

foreach name [dict keys $partition_pins] {
  set iterm [dict get $partition_pins $name]
  set branch($name) [add_buffer $branch_cell [list $name/[[$iterm getMTerm] getName]] \
    [pin_location $iterm] clock_branch_$name]
}
set register_root {}
dict for {group pins} $register_pins {
  dict set register_root $group [add_buffer $branch_cell $pins [dict get $root_location $group] clock_$group]
}

set south [add_buffer $branch_cell [list [get_full_name $branch(u_slice0)]/A [get_full_name $branch(u_slice1)]/A] \
  [list $trunk_x $south_y] clock_south]
set north [add_buffer $branch_cell [list [get_full_name $branch(u_slice2)]/A [get_full_name $branch(u_slice3)]/A] \
  [list $trunk_x $north_y] clock_north]
set split [add_buffer $trunk_cell [list [get_full_name $south]/A [get_full_name $north]/A \
  [get_full_name $branch(u_sched)]/A {*}[lmap root [dict values $register_root] { string cat [get_full_name $root] /A }]] \
  [list $trunk_x $split_y] clock_split]

# Trunk, from the split back to the pin
set next $split
set y [expr {$split_y - $trunk_step}]
set stage 0
while {$y > $trunk_step / 2} {
  set next [add_buffer $trunk_cell [list [get_full_name $next]/A] [list $trunk_x $y] clock_trunk_$stage]
  set y [expr {$y - $trunk_step}]
  incr stage
}

# Fix the trunk on M7 with double width and spacing
detailed_placement
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $::built {
  set_dont_touch [get_full_name $inst]
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
}
# insert_buffer numbers the nets that it is given names for, so they are found by their drivers.
proc output_net {inst} {
  [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y] getNet
}
set register_nets [lmap root [dict values $register_root] { [output_net $root] getName }]
set trunk_nets {}
foreach inst $::built {
  set net [[output_net $inst] getName]
  if {$net ni $register_nets} {
    lappend trunk_nets $net
    assign_ndr -ndr clock_trunk -net $net
  }
}
lappend trunk_nets [$clock_net getName]
set_net_routing -layers M7 [get_nets $trunk_nets]
# The split's net alone runs east and west round the scheduler, on the layers below M7.
if {[info exists split_layers]} {
  set_net_routing -layers $split_layers [get_nets [[output_net $split] getName]]
}

# Tree of the top's own registers below the register roots
clock_tree_synthesis -clk_nets $register_nets -max_skew 30 -apply_ndr none
set_propagated_clock [all_clocks]

# Branch balance
# Each partition's flops sit behind its own tree, whose insertion the partition's timing view
# gives as clock tree path arcs on its clock pin. The registers' branch and the short partition
# branches are padded with buffers until the mean arrival at every group's flops, partition
# insertion counted, is within half a pad of the latest group's, at the slow corner. A partition
# counts the midpoint of its shortest and longest internal path, at a 20 ps slew on its pin.
proc view_insertion {library slew} {
  set file [open $library]
  set text [read $file]
  close $file
  set pin_start [string first {pin("clk")} $text]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $pin_start]
    regexp -start $at {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(fclk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock trunk: no rising fclk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc group_arrivals {scene} {
  global partition_pins register_pins view_library
  set arrivals {}
  dict for {group pins} $register_pins {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin $scene]}]
    }
    dict set arrivals $group [expr {$total / [llength $pins]}]
  }
  foreach name [lsort -dictionary [dict keys $partition_pins]] {
    set master [[[dict get $partition_pins $name] getInst] getMaster]
    lassign [view_insertion [dict get $view_library $scene [$master getName]] 20.0] low high
    dict set arrivals $name [expr {[clock_arrival $name/clk $scene] + ($low + $high) / 2}]
  }
  return $arrivals
}

set view_library [dict create \
  ss [dict create fas_slice $::env(TOP_SLICE_LIB_SS) fas_sched $::env(TOP_SCHED_LIB_SS)] \
  ff [dict create fas_slice $::env(TOP_SLICE_LIB_FF) fas_sched $::env(TOP_SCHED_LIB_FF)]]
set branch_end $register_root
foreach name [dict keys $partition_pins] {
  dict set branch_end $name $branch($name)
}

# Wires for the balance
# Placement's estimate prices the trunk on M7. In the narrow top the branches to the scheduler and
# to the registers run east round the tall scheduler on the layers below, and were routed 20 to
# 50 ps later than that estimate. With balance_on_global_routes set, the balance reads global
# routes instead.
proc estimate_trunk {} {
  if {[info exists ::balance_on_global_routes] && $::balance_on_global_routes} {
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The target is the latest group before padding, so that groups only move later.
set pad_cell BUFx2_ASAP7_75t_L
set pads {}
estimate_trunk
set arrivals [group_arrivals ss]

# Global routing again after every round moves unpadded branches by up to 25 ps, more than a
# pad. With balance_calibrated_once set, the global routes are read once, for each group's
# difference from the placement's estimate, and the rounds add that difference to the
# placement's estimate, which moves only where pads go.
set calibrated [expr {[info exists balance_calibrated_once] && $balance_calibrated_once}]
if {$calibrated} {
  estimate_parasitics -placement
  set placement_arrivals [group_arrivals ss]
  set calibration [dict create]
  dict for {group arrival} $arrivals {
    dict set calibration $group [expr {$arrival - [dict get $placement_arrivals $group]}]
  }
  puts "Clock trunk: global routes against placement, [dict map {group offset} $calibration {format %+.1f $offset}]"
}
proc calibrated_arrivals {scene} {
  set arrivals [group_arrivals $scene]
  if {$::calibrated} {
    dict for {group offset} $::calibration {
      dict set arrivals $group [expr {[dict get $arrivals $group] + $offset}]
    }
  }
  return $arrivals
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set pad_delay 18.0
for {set round 0} {$round < 12} {incr round} {
  puts "Clock trunk: round $round, [dict map {group arrival} $arrivals {format %.1f $arrival}]"
  set padded 0
  set group_pads [dict create]
  dict for {group arrival} $arrivals {
    set goal $target
    if {[string match registers* $group] && [info exists register_lead]} {
      set goal [expr {$target + $register_lead}]
    }
    set count [expr {int(round(($goal - $arrival) / $pad_delay))}]
    dict set group_pads $group $count
    set end [dict get $branch_end $group]
    for {set i 0} {$i < $count} {incr i} {
      unset_dont_touch [get_full_name $end]
      set pad [add_buffer $pad_cell [list [get_full_name $end]/A] \
        [pin_location [[$block findInst [get_full_name $end]] findITerm A]] clock_pad_${group}_[llength $pads]]
      lappend pads $pad
      set_dont_touch [list [get_full_name $pad] [get_full_name $end]]
      incr padded
    }
  }
  if {!$padded} break
  detailed_placement
  if {$calibrated} {
    estimate_parasitics -placement
  } else {
    estimate_trunk
  }
  set before $arrivals
  set arrivals [calibrated_arrivals ss]

  # The delay of one pad, from the groups padded in this round
  set added 0.0
  set count 0
  dict for {group arrival} $arrivals {
    set step [expr {$arrival - [dict get $before $group]}]
    set pads_added [dict get $group_pads $group]
    if {$pads_added > 0} {
      set added [expr {$added + $step}]
      incr count $pads_added
    }
  }
  if {$count} {
    set pad_delay [expr {$added / $count}]
  }
}
if {$padded} {
  error "clock trunk: branches not balanced after $round rounds"
}

if {$calibrated} {
  estimate_trunk
}
foreach scene {ss ff} {
  dict for {group arrival} [group_arrivals $scene] {
    puts [format "Clock trunk: %s %s arrival %.1f ps" $scene $group $arrival]
  }
}
puts "Clock trunk: [llength $pads] pad buffers"
