# fas_top_credit inputs: the 2.3 top flow on the sources of release 2.4, with the 2.4 scheduler's views

include $(FLOW_DIR)/fas_top_fix/config.mk

CREDIT_SOURCES ?= $(BUILD_DIR)/credit/src
TOP_VERILOG_FILES = $(patsubst $(FAS_ROOT)/rtl/%,$(abspath $(CREDIT_SOURCES))/rtl/%,$(sort $(wildcard $(FAS_ROOT)/rtl/*.sv))) \
	$(abspath $(CREDIT_SOURCES))/rtl/fas_version_cells.sv

TOP_SCHED_LEVEL = fas_sched_credit
TOP_SCHED_VIEWS = $(BUILD_DIR)/fas_sched_credit/views
TOP_SCHED_LEF = $(TOP_SCHED_VIEWS)/fas_sched.lef
TOP_SCHED_LIB_SS = $(TOP_SCHED_VIEWS)/fas_sched_ss.lib
TOP_SCHED_LIB_FF = $(TOP_SCHED_VIEWS)/fas_sched_ff.lib

TOP_VARIANT_SETTINGS = $(FLOW_DIR)/fas_top_credit/settings.tcl
TOP_VARIANT_FILES += $(FLOW_DIR)/fas_top_credit/config.mk $(FLOW_DIR)/fas_top_credit/settings.tcl \
	$(FLOW_DIR)/fas_top_spare/settings.tcl
