# Technology, cells and partition views for the top

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TOP_TECH_LEF)
foreach lef [concat $::env(TOP_CELL_LEFS) $::env(TOP_SLICE_LEF) $::env(TOP_SCHED_LEF)] {
  read_lef $lef
}

# Slow corner only until the clock tree, which brings in the fast one for hold
foreach lib [concat $::env(TOP_LIBS_SS) $::env(TOP_SLICE_LIB_SS) $::env(TOP_SCHED_LIB_SS)] {
  read_liberty $lib
}

set_thread_count $thread_count
