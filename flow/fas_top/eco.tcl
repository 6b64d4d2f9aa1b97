# fas_top hold ECO on the routed top, with sign-off's parasitics
#
# Every hold path under the closure margin at SS or FF gets delay cells or a
# resized cell. The partitions, the clock tree and every other cell stay where
# they are, and only the nets that the edits touch are routed again. This is
# also the procedure for later hold fixes: route the top, run sign-off's
# timing on it for the parasitics, then this stage.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
open_top $::env(TOP_RESULTS)/6_final.odb
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(ECO_SPEF_SS)
read_spef -corner ff $::env(ECO_SPEF_FF)

# Mode func times the scan paths into SI as well, so its constraints cover
# the hold checks of mode shift, where only scan_en's value differs. Sign-off
# and flat timing then check both modes.

proc hold_report {name} {
  set out [open $::env(REPORTS_DIR)/${name}_hold.txt w]
  foreach scene [sta::scenes] {
    foreach {kind side} {hold min setup max} {
      puts $out [format "%s_%s_worst_ns %.4f" $kind [$scene name] [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
    }
  }
  close $out
  report_checks -path_delay min -slack_max $::eco_hold_margin -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 1 > $::env(REPORTS_DIR)/${name}_hold_ends.txt
}
hold_report 7_eco_before

# Cells that stay
# Fill is taken out and laid again around the new cells. Every other cell is
# locked, so that legalizing moves only new and resized ones.
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set kept_count [llength [$block getInsts]]

# Hold repair
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
set added [expr {[llength [$block getInsts]] - $kept_count}]
puts "ECO: $added cells added"

# Routing of the touched nets, then fill
lassign [split $signal_layers -] bottom_layer top_layer
set violations [route_with_report $::env(REPORTS_DIR)/7_eco_drc.rpt $bottom_layer $top_layer]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antenna.txt]
filler_placement $fill_cells
global_connect
check_placement

set out [open $::env(REPORTS_DIR)/7_eco_route.txt w]
puts $out "cells_added $added"
puts $out "drc_violations $violations"
puts $out "antenna_violations $antennas"
close $out
write_db $::env(TOP_RESULTS)/7_eco.odb
if {$violations || $antennas} {
  puts "ECO: $violations violations and $antennas antenna faults left (reports/7_eco_drc.rpt)"
  exit 1
}

# Final files and timing on the flow's own extraction
write_def $::env(TOP_RESULTS)/7_eco.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(TOP_RESULTS)/7_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/7_eco.spef
read_spef $::env(TOP_RESULTS)/7_eco.spef
hold_report 7_eco_after
report_stage 7_eco
report_corners 7_eco
