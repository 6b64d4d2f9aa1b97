# fas_top release 2.2: the spliced layout, its checks, parasitics and timing

source [file join [file dirname [info script]] .. fas_top settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
set ::env(REPORTS_DIR) $::env(TOP_RESULTS)/reports
read_lef $::env(TOP_TECH_LEF)
foreach lef [concat $::env(TOP_CELL_LEFS) $::env(TOP_SLICE_LEF) $::env(TOP_SCHED_LEF)] {
  read_lef $lef
}
read_def $::env(TOP_RESULTS)/8_status.def
define_corners ss ff
foreach lib [concat $::env(TOP_LIBS_SS) $::env(TOP_SLICE_LIB_SS) $::env(TOP_SCHED_LIB_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(TOP_LIBS_FF) $::env(TOP_SLICE_LIB_FF) $::env(TOP_SCHED_LIB_FF)] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Rules, antennas and opens on the whole layout
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/8_status_drc_check.rpt
set file [open $::env(REPORTS_DIR)/8_status_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/8_status_antenna.txt]
set opens [check_wiring]

# Timing on the flow's extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/8_status.spef
read_spef $::env(TOP_RESULTS)/8_status.spef
set edit [open $::env(REPORTS_DIR)/8_status_edit.txt]
set ends {}
foreach line [split [read $edit] \n] {
  if {[regexp {^hold (\S+)(?: from (\S+))?:.*\(margin (\S+) ps\)} $line -> pin from margin]} {
    lappend ends [list $pin $from $margin]
  }
}
close $edit
set out [open $::env(REPORTS_DIR)/8_status_timing.txt w]
# Each new end keeps the hold margin that the edit asked of it.
set short 0
foreach end $ends {
  lassign $end pin from margin
  set options [list -path_delay min -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
  if {$from ne {}} {
    lappend options -from [get_ports $from]
  }
  set hold [expr {1e12 * [[lindex [find_timing_paths {*}$options] 0] slack]}]
  set setup [expr {1e12 * [[lindex [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] 0] slack]}]
  puts $out [format "%s%s: hold %.1f ps (margin %s ps), setup %.1f ps" $pin [expr {$from ne {} ? " from $from" : ""}] \
    $hold $margin $setup]
  if {$hold < $margin || $setup < 0} {
    incr short
  }
}
foreach scene [sta::scenes] {
  puts $out [format "worst %s: setup %.1f ps, hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $out "drc_violations $violations"
puts $out "antenna_violations $antennas"
puts $out "wiring_faults $opens"
puts $out "ends_short $short"
close $out
report_stage 8_status
report_corners 8_status

write_db $::env(TOP_RESULTS)/8_status.odb
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(TOP_RESULTS)/8_status.v
if {$violations || $antennas || $opens || $short} {
  puts "status: $violations violations, $antennas antenna faults, $opens wiring faults and $short new ends short of their margins"
  exit 1
}
