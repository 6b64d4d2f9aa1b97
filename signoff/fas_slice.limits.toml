# FAS slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                  # planned size: the requirements' estimate

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw = { fakeram_256x128 = 4.0 }

[[goal]]                           # 16,737 um2 outline at 56% utilization, fixed at RTL freeze
figure = "die_area_um2"
max = 16740
