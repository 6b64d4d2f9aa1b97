# Global routing, then setup and hold repair on the global routes

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/procs.tcl
open_clocked_design $::env(RESULTS_DIR)/3_cts.odb

# Layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/4_congestion_first.rpt
estimate_parasitics -global_routing
report_corners 4_1_groute

# Repair on the routes
global_route -start_incremental
# The scan enable is held at 0 in mode func, and repair leaves the nets of
# a constant alone. They switch in mode shift, so repair sees them free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
finish_groute $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
