# ASAP7 settings of both partitions

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Liberty of every threshold at one corner; LVT is named first.
VT_LIST = LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export WC_LIB_FILES = $(call corner_libs,SS)
export BC_LIB_FILES = $(call corner_libs,FF)
export TC_LIB_FILES = $(call corner_libs,TT)
export LIB_FILES = $(WC_LIB_FILES)

# Cells kept out of synthesis and repair. DFFHQx4 and the flops with
# asynchronous controls have no scan twin, scan flops and clock gates are
# placed by hand, and the smallest sizes crowd the pins (the platform's choice).
export DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# Constraints
export SDC_FILE = $(FAS_ROOT)/flow/constraints/$(DESIGN_NAME)_func.sdc

# Layout
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 4

# Clock tree
export CLOCK_PORT = clk
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Routing spreads a tree by some 25 ps more than the tree builder foresees,
# so it balances to 10 ps of the partition's 30.
export CTS_MAX_SKEW = 10
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export SETUP_MARGIN = 0
# The design closes hold to 10 ps flat. Routing takes some 5 ps of what
# repair keeps on the global routes, so the partitions repair to 16.
export HOLD_MARGIN = 16

# Routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25

# Fill and extraction
# A gap takes fill of its neighbours' threshold, so every threshold has its own.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
