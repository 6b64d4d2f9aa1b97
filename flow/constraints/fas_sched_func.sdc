# fas_sched, functional mode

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

# Descriptors in, decisions out
set slice_inputs [get_ports {desc*_valid desc*_dest* desc*_slot* desc*_beats* desc*_half}]
set_input_delay {*}$outside -max 588 $slice_inputs
set_input_delay {*}$outside -min 30 $slice_inputs
set slice_outputs [get_ports {desc*_ready dec*}]
set_output_delay {*}$outside -max 588 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Credit returns from the intake
set credit_inputs [get_ports {credit*_valid credit*_dest* credit*_limit*}]
set_input_delay {*}$outside -max 588 $credit_inputs
set_input_delay {*}$outside -min 30 $credit_inputs
set_output_delay {*}$outside -max 588 [get_ports credit*_ready]
set_output_delay {*}$outside -min 0 [get_ports credit*_ready]

# Registers and reset
set other_inputs [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -max 588 $other_inputs
set_input_delay {*}$outside -min 30 $other_inputs
set other_outputs [get_ports {stat_*}]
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

# The register files have typical views only, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
