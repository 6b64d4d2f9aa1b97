# FAS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 14000                  # planned size of the top's own logic: the requirements' estimate

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "host*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "plane*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "credit*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ahb*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.0

[[goal]]
figure = "bench_host_beats_per_cycle"
min = 3.67

[[goal]]                           # 353.3 x 382.9 um die, fixed at RTL freeze
figure = "die_area_um2"
max = 135300
