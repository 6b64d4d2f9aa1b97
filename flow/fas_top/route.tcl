# fas_top detailed routing

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
open_top $::env(TOP_RESULTS)/4_groute.odb
set_propagated_clock [all_clocks]
read_guides $::env(TOP_RESULTS)/4_groute.guide

lassign [split $signal_layers -] bottom_layer top_layer
route_and_check $bottom_layer $top_layer
