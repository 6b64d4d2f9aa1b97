# fas_slice layout settings

export DESIGN_NAME = fas_slice
export VERILOG_FILES = $(addprefix $(FAS_ROOT)/rtl/,fas_pkg.sv fas_check_enable.sv fas_clock_gate.sv fas_sram_frame.sv) \
  $(sort $(wildcard $(FAS_ROOT)/rtl/fas_slice*.sv))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export CORE_UTILIZATION = 56
export CORE_MARGIN = 1.08
# The SRAM is 84 um tall, with 2 um of rows above and below it, rounded up to 326 rows.
export CORE_HEIGHT = 88.02
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fas_slice/macros.tcl
export IO_PLACEMENT_TCL = $(FLOW_DIR)/fas_slice/pins.tcl
# Pins on M4 alone: the M4 and M6 track grids cannot both map onto the
# top's under a mirror about the x axis, and u_slice0 and u_slice1 are mirrored.
export IO_PLACER_H = M4
export SRAM_CHANNEL = 12
export MACRO_PLACE_HALO = 1.0 0.54
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

# Placement
export PLACE_DENSITY = 0.70

# Clock tree
# The slice is twice as wide as the scheduler, with 7,491 sinks, and its
# tree misses the 200 ps of insertion with LVT buffers (257 to 273 ps).
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_SL
