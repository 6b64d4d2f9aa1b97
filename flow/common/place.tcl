# Placement: design repair, legal placement and setup repair

source $::env(FLOW_DIR)/common/open.tcl
open_design $::env(RESULTS_DIR)/2_1_global.odb

# Port buffers
# Sign-off wants a buffer between a switching port and its logic, also
# where an output's net feeds logic inside, as at the scan outputs.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report.tcl
report_stage place

write_stage 2_place
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/2_place.v
