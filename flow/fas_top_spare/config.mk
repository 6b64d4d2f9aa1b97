# fas_top_spare inputs: release 2.0's top with spare cells and version cells

include $(FLOW_DIR)/fas_top_narrow/config.mk

# The patched sources of release 1.1 with the version cells, and the spare
# partitions' views
SPARE_SOURCES ?= $(BUILD_DIR)/spare/src
TOP_VERILOG_FILES = $(patsubst $(FAS_ROOT)/rtl/%,$(abspath $(SPARE_SOURCES))/rtl/%,$(sort $(wildcard $(FAS_ROOT)/rtl/*.sv))) \
	$(abspath $(SPARE_SOURCES))/rtl/fas_version_cells.sv

# The version cells are kept through synthesis, each with its own net into
# the read mux. Their nets are not named here, because two or more kept nets
# made synthesis rebuild logic all over the top (the crossbar included). The
# layout keeps both the cells and their nets.
TOP_DONT_TOUCH = u_ahb.u_version.gen_bit[*].gen_tie.u_cell

TOP_SLICE_VIEWS = $(BUILD_DIR)/fas_slice_spare/views
TOP_SLICE_LEF = $(TOP_SLICE_VIEWS)/fas_slice.lef
TOP_SLICE_LIB_SS = $(TOP_SLICE_VIEWS)/fas_slice_ss.lib
TOP_SLICE_LIB_FF = $(TOP_SLICE_VIEWS)/fas_slice_ff.lib
TOP_SLICE_LEVEL = fas_slice_spare
TOP_SCHED_LEVEL = fas_sched_spare
TOP_SCHED_VIEWS = $(BUILD_DIR)/fas_sched_spare/views
TOP_SCHED_LEF = $(TOP_SCHED_VIEWS)/fas_sched.lef
TOP_SCHED_LIB_SS = $(TOP_SCHED_VIEWS)/fas_sched_ss.lib
TOP_SCHED_LIB_FF = $(TOP_SCHED_VIEWS)/fas_sched_ff.lib

TOP_VARIANT_SETTINGS = $(FLOW_DIR)/fas_top_spare/settings.tcl
TOP_VARIANT_FILES += $(FLOW_DIR)/fas_top_spare/config.mk $(FLOW_DIR)/fas_top_narrow/settings.tcl \
	$(FLOW_DIR)/common/spares.tcl
