# fas_top, functional mode (units ps and fF)

source /opt/signoff/sdc.tcl

# Fabric clock
create_clock -name fclk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The top has no SRAM of its own, so this matches only when the partitions are read flat as netlists.
# Their macros have typical views alone and take 10% either way.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Scan shift is off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads outside the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival fclk]

# Host ports
set host_inputs [get_ports {host*_valid host*_data* host*_sop host*_eop host*_dest* host*_len*}]
set_input_delay {*}$outside -max 530 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 530 [get_ports host*_ready]
set_output_delay {*}$outside -min 0 [get_ports host*_ready]

# Plane ports
set_output_delay {*}$outside -max 590 [get_ports plane*]
set_output_delay {*}$outside -min 0 [get_ports plane*]

# Credit returns
set credit_inputs [get_ports {credit*_valid credit*_dest* credit*_limit*}]
set_input_delay {*}$outside -max 470 $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs
set_output_delay {*}$outside -max 590 [get_ports credit*_ready]
set_output_delay {*}$outside -min 0 [get_ports credit*_ready]

# Management slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 640 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 640 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Scan ports
# The tester holds them in this mode. A short budget keeps them timed, and keeps the path
# through the partitions' chain pins short.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous and enters a two-flop synchronizer. Its first stage is bounded to
# one period and has no hold check, because metastability is resolved by the second stage.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
