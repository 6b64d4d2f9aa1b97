# fas_top_narrow layout settings, in place of the top's

# Floorplan
set crossbar_width $::env(TOP_CROSSBAR_WIDTH)
set sched_gap $::env(TOP_SCHED_GAP)
