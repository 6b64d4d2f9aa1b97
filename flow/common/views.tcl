# Abstract and timing view of a partition at one corner

source $::env(FLOW_DIR)/common/open.tcl
open_design $::env(VIEW_DB)

# Behind a tree the port budgets count from the mean clock arrival, so the
# constraints are read again with the tree, and routed wires are extracted.
if {$::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).lef
}
