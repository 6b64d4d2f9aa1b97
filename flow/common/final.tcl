# Fill, the final DEF, extraction and timing at SS and FF

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/procs.tcl
open_clocked_design $::env(RESULTS_DIR)/5_route.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_final [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RCX_RULES)
