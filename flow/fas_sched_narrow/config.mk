# fas_sched_narrow layout settings: the scheduler's netlist in the narrow outline

include $(FLOW_DIR)/fas_sched/config.mk
LEVEL_BASE_SETTINGS = $(FLOW_DIR)/fas_sched/config.mk
SYNTH_LEVEL = fas_sched

# Floorplan
# A core of about 42.8 x 149.6 um at 56%, in a die about 45 um wide
export CORE_HEIGHT = 149.6
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fas_sched_narrow/macros.tcl
export IO_PLACEMENT_TCL = $(FLOW_DIR)/fas_sched_narrow/pins.tcl
