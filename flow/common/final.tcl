# Fill, the final DEF, extraction and timing at SS and FF

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_design $::env(RESULTS_DIR)/5_route.odb {ss ff}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The DEF is written before extraction, which adds nothing to it.
write_stage 6_final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/6_final.v

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

report_stage 6_final
report_corners 6_final

# Insertion and skew without the on-chip variation derates, as the clock
# budget counts them
unset_timing_derate
foreach scene {ss ff} {
    report_clock_latency -scenes $scene -digits 1 > $::env(REPORTS_DIR)/6_final_latency_nominal_$scene.txt
}
