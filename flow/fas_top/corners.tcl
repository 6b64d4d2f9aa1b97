# Technology and both corners for the top's stages from the clock tree on

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
set ::env(REPORTS_DIR) $::env(TOP_RESULTS)/reports
set ::env(RESULTS_DIR) $::env(TOP_RESULTS)

# Each corner takes the partitions' view of that corner, written in a session of its own
proc open_top {database} {
  read_db $database
  define_corners ss ff
  foreach lib [concat $::env(TOP_LIBS_SS) $::env(TOP_SLICE_LIB_SS) $::env(TOP_SCHED_LIB_SS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(TOP_LIBS_FF) $::env(TOP_SLICE_LIB_FF) $::env(TOP_SCHED_LIB_FF)] {
    read_liberty -corner ff $lib
  }
  set ::clock_tree_built 1
  read_constraints $::env(TOP_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(TOP_DONT_USE)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_thread_count $::thread_count
}
