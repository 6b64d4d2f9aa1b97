# Abstract and timing view of a partition at one corner

source $::env(FLOW_DIR)/common/open.tcl
open_design $::env(VIEW_DB)
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).lef
}
