# fas_top abstract and timing view at one corner, for the chip

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]

set corner $::env(VIEW_CORNER)
read_db $::env(TOP_RESULTS)/$::env(VIEW_STAGE).odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_RESULTS)/$::env(VIEW_STAGE).spef

write_timing_model -library_name fas_top_$corner $::env(TOP_RESULTS)/views/fas_top_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_RESULTS)/views/fas_top.lef
}
