# fas_slice, functional mode

create_clock -name fclk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Boundary
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# Host stream
set host_inputs [get_ports {host_valid host_sop host_eop host_data* host_dest* host_len*}]
set_input_delay {*}$outside -max 600 $host_inputs
set_input_delay {*}$outside -min 30 $host_inputs
set_output_delay {*}$outside -max 600 [get_ports host_ready]
set_output_delay {*}$outside -min 0 [get_ports host_ready]

# Beats to the crossbar
set beat_outputs [get_ports beat_*]
set_output_delay {*}$outside -max 700 $beat_outputs
set_output_delay {*}$outside -min 0 $beat_outputs

# Descriptors, decisions, registers and reset
set other_inputs [get_ports {desc_ready dec_* cfg_* rst_n}]
set_input_delay {*}$outside -max 588 $other_inputs
set_input_delay {*}$outside -min 30 $other_inputs
set other_outputs [get_ports {desc_valid desc_dest* desc_slot* desc_beats* desc_half stat_*}]
set_output_delay {*}$outside -max 588 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Scan ports
# scan_in reaches only a scan flop's SI and scan_out comes straight from the
# last flop of its chain, so they take a larger share of the period than the
# data ports. The top joins the chains from partition to partition.
# A chain that starts at a top scan_in port gets its bit with no delay of
# flops or wire in front, so the minimum is 0 and the partition pads its own
# scan inputs for hold.
set_input_delay {*}$outside -max 900 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 900 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
