# Clock trunk of the top, sourced at clock tree time on the placed design

set block [ord::get_db_block]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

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
set register_pins [lmap iterm $register_iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
if {[dict size $partition_pins] != 5} {
  error "clock trunk: expected five partition clock pins, found [dict keys $partition_pins]"
}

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

set register_x 0.0
set register_y 0.0
foreach iterm $register_iterms {
  lassign [pin_location $iterm] x y
  set register_x [expr {$register_x + $x}]
  set register_y [expr {$register_y + $y}]
}
set register_x [expr {$register_x / [llength $register_iterms]}]
set register_y [expr {$register_y / [llength $register_iterms]}]

puts [format "Clock trunk: pin at %.1f, split at (%.1f, %.1f), sub-splits at %.1f and %.1f, register root at (%.1f, %.1f)" \
  $trunk_x $trunk_x $split_y $south_y $north_y $register_x $register_y]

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
set register_root [add_buffer $branch_cell $register_pins [list $register_x $register_y] clock_registers]

set south [add_buffer $branch_cell [list [get_full_name $branch(u_slice0)]/A [get_full_name $branch(u_slice1)]/A] \
  [list $trunk_x $south_y] clock_south]
set north [add_buffer $branch_cell [list [get_full_name $branch(u_slice2)]/A [get_full_name $branch(u_slice3)]/A] \
  [list $trunk_x $north_y] clock_north]
set split [add_buffer $trunk_cell [list [get_full_name $south]/A [get_full_name $north]/A \
  [get_full_name $branch(u_sched)]/A [get_full_name $register_root]/A] [list $trunk_x $split_y] clock_split]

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
set register_net [[output_net $register_root] getName]
set trunk_nets {}
foreach inst $::built {
  set net [[output_net $inst] getName]
  if {$net ne $register_net} {
    lappend trunk_nets $net
    assign_ndr -ndr clock_trunk -net $net
  }
}
lappend trunk_nets [$clock_net getName]
set_net_routing -layers M7 [get_nets $trunk_nets]

# Tree of the top's own registers below the register root
clock_tree_synthesis -clk_nets $register_net -max_skew 30 -apply_ndr none

# Branch balance
# Each partition's clock pin must lead the top's registers by the partition's own insertion, which
# its timing view gives. The report lists the arrival at every branch end, with the insertion
# inside the partitions added, for the padding of the short branches.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
foreach name [lsort -dictionary [dict keys $partition_pins]] {
  report_checks -path_delay max -to [get_pins $name/clk] -format full_clock -digits 1 -unconstrained
}
