# fas_top_narrow layout settings, in place of the top's

# Floorplan
set crossbar_width $::env(TOP_CROSSBAR_WIDTH)
set sched_gap $::env(TOP_SCHED_GAP)

# Pins
# Every pin keeps its edge, layer and order of release 1.1, and the east and west pins their
# heights. The plan is written from the released top by scripts/pin_plan.py.
set pin_plan [file join [file dirname [info script]] pin_plan.tsv]

# Clock tree
set registers_west_of_scheduler 1
set balance_on_global_routes 1
# The top's registers, which the port budgets count from, are balanced one pad (18 ps at SS) later
# than the partitions, as the 1.1 top's ended up by its wires. Balanced level with them, the
# inputs into the slices needed hold buffers on most host pins.
set register_lead 18.0

# Repair
# Flat timing read the credit inputs' hold at FF 5.3 ps below the top's own reading after the ECO
# (+7.1 against +12.4 ps), so the narrow top's ECO keeps that much more in hand.
set eco_hold_margin 17
