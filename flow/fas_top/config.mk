# fas_top inputs: sources, libraries and partition views

TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR = $(TOP_PLATFORM_DIR)/lib/NLDM

# RTL with the partitions as black boxes, and the functional constraints
TOP_VERILOG_FILES = $(sort $(wildcard $(FAS_ROOT)/rtl/*.sv))
TOP_BLACKBOXES = fas_slice fas_sched
TOP_SDC = $(FAS_ROOT)/flow/constraints/fas_top_func.sdc

# RVT and LVT only: the top's paths are short, and SLVT is left to the partitions.
TOP_VT_LIST = RVT LVT
top_corner_libs = $(foreach vt,$(TOP_VT_LIST),\
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TOP_LIBS_SS = $(call top_corner_libs,SS)
TOP_LIBS_FF = $(call top_corner_libs,FF)
TOP_TECH_LEF = $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS = $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# The same cells as in the partitions are kept out: flops without a scan twin,
# scan flops and clock gates placed by hand, and the smallest sizes.
TOP_DONT_USE = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# Partition views, written by the partitions' own flow
TOP_SLICE_VIEWS ?= $(BUILD_DIR)/fas_slice/views
TOP_SCHED_VIEWS ?= $(BUILD_DIR)/fas_sched/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/fas_slice.lef
TOP_SCHED_LEF ?= $(TOP_SCHED_VIEWS)/fas_sched.lef
TOP_SLICE_LIB_SS ?= $(TOP_SLICE_VIEWS)/fas_slice_ss.lib
TOP_SCHED_LIB_SS ?= $(TOP_SCHED_VIEWS)/fas_sched_ss.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_VIEWS)/fas_slice_ff.lib
TOP_SCHED_LIB_FF ?= $(TOP_SCHED_VIEWS)/fas_sched_ff.lib
