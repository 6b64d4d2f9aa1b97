# fas_sched_credit layout settings: the 2.3 scheduler's, on the sources of release 2.4

include $(FLOW_DIR)/fas_sched_fix/config.mk
LEVEL_BASE_SETTINGS += $(FLOW_DIR)/fas_sched_fix/config.mk

CREDIT_SOURCES ?= $(BUILD_DIR)/credit/src
export VERILOG_FILES := $(subst $(abspath $(FIX_SOURCES))/,$(abspath $(CREDIT_SOURCES))/,$(VERILOG_FILES))

# The mend adds 16 um2 of cells, which would start the 2.3 core at 56.55%,
# past the half point that the floorplan rules allow. One more row keeps the
# width of 2.0 to 2.3, and the top's die, and starts at 56.45% in a die of
# 6,849.9 um2.
export CORE_HEIGHT = 150.12
