# FAS scheduler partition in the narrow outline: the specification's limits
kind = "block"
kit = "asap7"
cells = 19000                  # planned size: the requirements' estimate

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
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.0 }

[[goal]]                           # the narrow outline at 56% utilization: about 45 x 152 um, 6,840 um2
figure = "die_area_um2"
max = 6850
