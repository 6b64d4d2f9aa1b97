# fas_slice, scan shift mode

create_clock -name sclk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# Scan shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# Scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Every other port gets half the shift period.
set other_inputs [get_ports {host_* desc_ready dec_* cfg_* rst_n} -filter "direction == input"]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 30 $other_inputs
set other_outputs [get_ports {host_ready desc_* beat_* stat_*} -filter "direction == output"]
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
