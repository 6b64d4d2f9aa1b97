# fas_top_narrow inputs: release 1.1's top in the narrow outline of release 2.0

# The patched sources of release 1.1, with the narrow scheduler's views
COUNTERS_SOURCES ?= $(BUILD_DIR)/counters/src
TOP_VERILOG_FILES = $(patsubst $(FAS_ROOT)/rtl/%,$(abspath $(COUNTERS_SOURCES))/rtl/%,$(sort $(wildcard $(FAS_ROOT)/rtl/*.sv)))
TOP_SCHED_LEVEL = fas_sched_narrow
TOP_SCHED_VIEWS = $(BUILD_DIR)/fas_sched_narrow/views
TOP_SCHED_LEF = $(TOP_SCHED_VIEWS)/fas_sched.lef
TOP_SCHED_LIB_SS = $(TOP_SCHED_VIEWS)/fas_sched_ss.lib
TOP_SCHED_LIB_FF = $(TOP_SCHED_VIEWS)/fas_sched_ff.lib

# The crossbar column's width and the channel beside the scheduler, in um
# At the top's 6 um the channel ran out of vertical tracks at both ends of
# the scheduler, where the beat wires of the two slices beside it turn east.
# The channel now takes 9.7 um, under the 10 um limit once the scheduler is
# put on the pin tracks, and the crossbar column gives back that width.
TOP_CROSSBAR_WIDTH ?= 50.0
TOP_SCHED_GAP ?= 9.7
TOP_VARIANT_ENV = TOP_CROSSBAR_WIDTH=$(TOP_CROSSBAR_WIDTH) TOP_SCHED_GAP=$(TOP_SCHED_GAP)
TOP_VARIANT_SETTINGS = $(FLOW_DIR)/fas_top_narrow/settings.tcl
TOP_VARIANT_FILES = $(FLOW_DIR)/fas_top_narrow/config.mk $(TOP_VARIANT_SETTINGS) $(FLOW_DIR)/fas_top_narrow/pin_plan.tsv \
	$(FLOW_DIR)/fas_top/pins_from_plan.tcl
TOP_FLOORPLAN_RULES = $(FLOW_DIR)/fas_top_narrow/floorplan.rules
