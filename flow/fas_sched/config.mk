# fas_sched layout settings

export DESIGN_NAME = fas_sched
export VERILOG_FILES = $(addprefix $(FAS_ROOT)/rtl/,fas_pkg.sv fas_check_enable.sv fas_clock_gate.sv fas_sram_seq.sv fas_sram_credit.sv) \
  $(sort $(wildcard $(FAS_ROOT)/rtl/fas_sched*.sv))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan
export CORE_UTILIZATION = 56
export CORE_MARGIN = 1.08
export CORE_ASPECT_RATIO = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fas_sched/macros.tcl
export IO_PLACEMENT_TCL = $(FLOW_DIR)/fas_sched/pins.tcl
export SRAM_CHANNEL = 8
export MACRO_PLACE_HALO = 1.0 0.54
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export CORE_STRAP_PITCH = 1.8

# Placement
export PLACE_DENSITY = 0.70
