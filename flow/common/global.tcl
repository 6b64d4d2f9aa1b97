# Global placement, scan stitching by location, and global placement with the chains

source $::env(FLOW_DIR)/common/open.tcl
open_design $::env(RESULTS_DIR)/1_floorplan.odb

global_placement -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/common/scan_stitch.tcl
# Timing weights the nets here, but repair waits for the placement stage, so
# that this netlist is the synthesized one with scan and can be held to the
# floorplan's start.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/common/checks.tcl

# Spare cells, for a level that has them
if {[info exists ::env(SPARE_PITCH)]} {
    set spare_pitch $::env(SPARE_PITCH)
    set spare_reach $::env(SPARE_REACH)
    source $::env(FLOW_DIR)/common/spares.tcl
}

write_stage 2_1_global
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/2_1_global.v
