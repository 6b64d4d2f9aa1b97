# fas_sched_fix layout settings: the narrow scheduler with spare cells, on the sources of release 2.3

include $(FLOW_DIR)/fas_sched_spare/config.mk
LEVEL_BASE_SETTINGS = $(FLOW_DIR)/fas_sched/config.mk $(FLOW_DIR)/fas_sched_narrow/config.mk \
	$(FLOW_DIR)/fas_sched_spare/config.mk

# Synthesis of its own, from the patched copy in the build folder
SYNTH_LEVEL =
FIX_SOURCES ?= $(BUILD_DIR)/fix/src
export VERILOG_FILES := $(patsubst $(FAS_ROOT)/rtl/%,$(abspath $(FIX_SOURCES))/rtl/%,$(VERILOG_FILES))

# The outline of releases 2.0 to 2.2, fixed since 2.0's freeze. The mend of
# 2.3 adds 1% to the cells, which would widen the core by 0.27 um at 56%, past
# the outline's goal; it starts at 56.3% instead, within the half point that
# the floorplan rules allow.
export CORE_WIDTH = 42.822
