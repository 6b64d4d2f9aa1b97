# fas_slice_fix layout settings: the slice with spare cells, on the sources of release 2.3

include $(FLOW_DIR)/fas_slice_spare/config.mk
LEVEL_BASE_SETTINGS = $(FLOW_DIR)/fas_slice/config.mk $(FLOW_DIR)/fas_slice_spare/config.mk

# Synthesis of its own, from the patched copy in the build folder
SYNTH_LEVEL =
FIX_SOURCES ?= $(BUILD_DIR)/fix/src
export VERILOG_FILES := $(patsubst $(FAS_ROOT)/rtl/%,$(abspath $(FIX_SOURCES))/rtl/%,$(VERILOG_FILES))
