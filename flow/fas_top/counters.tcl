# fas_top release 1.1: the plane frame counters, as an ECO on the released top
#
# The edits come from scripts/eco_cones.py: the cones of the new and changed
# registers of the patched netlist, already placed beside their neighbours,
# the new registers' clocks and scan connections, and the routed cells that
# the change leaves without a load. Every 1.0 cell stays locked where it is.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
open_top $::env(COUNTERS_START)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cells that stay
# Fill and decap are taken out and laid again around the new cells.
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  lappend kept [$inst getName]
}
set kept_sorted [lsort $kept]

# Edits
global_route -start_incremental
source $::env(COUNTERS_EDITS)
global_connect

# The 1.0 cells are locked where they are and keep their sizes, so that only
# new cells move and only new cells and buffers are sized.
set locked {}
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement

# Repair of the new nets and paths, on the placement's estimate
# A 1.0 net that no new cell touches keeps its wires, so that the repair
# leaves the released paths as sign-off closed them.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set old 1
  foreach iterm [$net getITerms] {
    if {[lsearch -exact -sorted $kept_sorted [[$iterm getInst] getName]] < 0} {
      set old 0
      break
    }
  }
  if {$old} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/8_counters_congestion.rpt

# Routing of the touched nets, then timing on the extracted wires
# Later rounds repair what the extraction shows under the closure margin or
# short of setup, the 1.0 nets included: the new branch of the clock tree
# makes some of their clocks a few ps later.
lassign [split $signal_layers -] bottom_layer top_layer
set rcx_rules $platform_dir/rcx_patterns.rules
for {set round 1} {1} {incr round} {
  set violations [route_with_report $::env(REPORTS_DIR)/8_counters_drc_$round.rpt $bottom_layer $top_layer]
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(TOP_RESULTS)/8_counters.spef
  read_spef $::env(TOP_RESULTS)/8_counters.spef
  set worst_hold 1e9
  set worst_setup 1e9
  foreach scene [sta::scenes] {
    set worst_hold [expr {min($worst_hold, 1e12 * [sta::worst_slack_scene $scene min])}]
    set worst_setup [expr {min($worst_setup, 1e12 * [sta::worst_slack_scene $scene max])}]
  }
  puts [format "ECO round %d: %d violations, worst setup %.1f ps, worst hold %.1f ps" $round $violations $worst_setup $worst_hold]
  report_checks -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1 -format end -digits 1 > $::env(REPORTS_DIR)/8_counters_hold_ends_$round.txt
  if {($worst_hold >= $hold_margin && $worst_setup >= 0) || $round == 3} {
    break
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  global_route -start_incremental
  if {$worst_setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  check_placement
  global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/8_counters_congestion_$round.rpt
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/8_counters_antenna.txt]
filler_placement $fill_cells
global_connect
check_placement

# What the ECO added
set new_cells 0
set new_flops 0
set new_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact -sorted $kept_sorted [$inst getName]] >= 0 || [[$inst getMaster] getType] eq "CORE_SPACER"
      || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr new_cells
  if {[string match SDFH* $master]} {
    incr new_flops
  } elseif {[string match BUF* $master]} {
    incr new_buffers
  }
}
# Routed length of the new and touched nets, and of the first-beat pulses' way west
set kept_net_ids {}
foreach net $kept_nets {
  dict set kept_net_ids [$net getId] 1
}
set touched_length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kept_net_ids [$net getId]] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched_length [expr {$touched_length + [[$net getWire] getLength]}]
}

# The pulses' nets, through the buffers that repair put on them
proc net_length_through_buffers {net} {
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set length [expr {$length + [net_length_through_buffers [[$inst findITerm Y] getNet]]}]
    }
  }
  return $length
}
set pulse_length 0
foreach inst [$block getInsts] {
  if {[string match {u_crossbar.plane_first*} [$inst getName]]} {
    set pulse_length [expr {$pulse_length + [net_length_through_buffers [[$inst findITerm QN] getNet]]}]
  }
}
set out [open $::env(REPORTS_DIR)/8_counters_route.txt w]
puts $out "cells_added $new_cells"
puts $out "flops_added $new_flops"
puts $out "buffers_added $new_buffers"
puts $out "drc_violations $violations"
puts $out "antenna_violations $antennas"
puts $out [format "wire_touched_nets_um %.0f" [microns $touched_length]]
puts $out [format "wire_first_beat_pulses_um %.0f" [microns $pulse_length]]
close $out
write_db $::env(TOP_RESULTS)/8_counters.odb
if {$violations || $antennas} {
  puts "ECO: $violations violations and $antennas antenna faults left (reports/8_counters_drc_*.rpt)"
  exit 1
}

# Final files and timing on the flow's own extraction
write_def $::env(TOP_RESULTS)/8_counters.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(TOP_RESULTS)/8_counters.v
report_stage 8_counters
report_corners 8_counters
unset_timing_derate
foreach scene {ss ff} {
  report_clock_latency -scenes $scene -digits 1 > $::env(REPORTS_DIR)/8_counters_latency_nominal_$scene.txt
}
