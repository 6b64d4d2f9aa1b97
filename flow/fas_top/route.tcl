# fas_top detailed routing

source [file join [file dirname [info script]] corners.tcl]
open_top $::env(TOP_RESULTS)/4_groute.odb
set_propagated_clock [all_clocks]
read_guides $::env(TOP_RESULTS)/4_groute.guide

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.txt]

set out [open $::env(REPORTS_DIR)/5_route_summary.txt w]
puts $out "drc_violations $violations"
puts $out "antenna_violations $antennas"
close $out

# A route with violations keeps its database for a look, but no DEF for the stages after it.
write_db $::env(TOP_RESULTS)/5_route.odb
if {$violations || $antennas} {
  puts "Route: $violations violations and $antennas antenna faults left (reports/5_route_drc.rpt)"
  exit 1
}
write_def $::env(TOP_RESULTS)/5_route.def
