# fas_top_fix inputs: release 2.1's top flow on the sources of release 2.3

include $(FLOW_DIR)/fas_top_spare/config.mk

# The patched sources of release 2.3, and the 2.3 partitions' views
FIX_SOURCES ?= $(BUILD_DIR)/fix/src
TOP_VERILOG_FILES = $(patsubst $(FAS_ROOT)/rtl/%,$(abspath $(FIX_SOURCES))/rtl/%,$(sort $(wildcard $(FAS_ROOT)/rtl/*.sv))) \
	$(abspath $(FIX_SOURCES))/rtl/fas_version_cells.sv

TOP_SLICE_LEVEL = fas_slice_fix
TOP_SLICE_VIEWS = $(BUILD_DIR)/fas_slice_fix/views
TOP_SLICE_LEF = $(TOP_SLICE_VIEWS)/fas_slice.lef
TOP_SLICE_LIB_SS = $(TOP_SLICE_VIEWS)/fas_slice_ss.lib
TOP_SLICE_LIB_FF = $(TOP_SLICE_VIEWS)/fas_slice_ff.lib
TOP_SCHED_LEVEL = fas_sched_fix
TOP_SCHED_VIEWS = $(BUILD_DIR)/fas_sched_fix/views
TOP_SCHED_LEF = $(TOP_SCHED_VIEWS)/fas_sched.lef
TOP_SCHED_LIB_SS = $(TOP_SCHED_VIEWS)/fas_sched_ss.lib
TOP_SCHED_LIB_FF = $(TOP_SCHED_VIEWS)/fas_sched_ff.lib

TOP_VARIANT_FILES += $(FLOW_DIR)/fas_top_fix/config.mk
