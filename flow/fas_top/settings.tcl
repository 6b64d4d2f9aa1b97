# fas_top layout settings, by stage

set platform_dir $::env(PLATFORM_DIR)
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Floorplan
# Sizes in um. The partitions' own sizes come from their abstracts.
set core_margin 1.08
set edge_margin 5.4
set west_margin 5.4
set slice_gap 3.0
set sched_gap 6.0
# The four slices' beat buses (1,304 wires) run north and south in the crossbar column,
# which this width keeps under 30% of its vertical tracks.
set crossbar_width 72.0
set site_width 0.054
set row_height 0.27
set partition_halo 0.54
# The partitions' tap cell, so that one tap master serves the whole merged layout
set tap_cell TAPCELL_ASAP7_75t_L

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_avoidance 2.0

# Power grid
set rail_width 0.018
set strap_m5 {0.12 10.8}
set strap_m6 {0.288 10.8}
set strap_m7 {0.544 12.5}
set strap_m8 {1.6 12.5}
set bump_pitch 50.0
set bump_patch 16.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# Fill, with decaps where they fit, of both thresholds that the top uses
set fill_cells {}
foreach vt {R L} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  foreach size {1 2 4 6 10} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
}

# Placement
set place_density 0.55

# Repair
set hold_margin 10
# The ECO's margin is the closure margin of the specification, 10 ps flat,
# with 2 ps for the partitions' views, which read port paths up to 1.5 ps
# better than the flat netlists do.
set eco_hold_margin 12
# New paths of a functional ECO are repaired on the placement's estimate, so
# setup keeps this much in hand for the routed wires.
set eco_setup_margin 30
set slew_margin 20
# Each plane's output flops and credit intake stay in a band this wide at the east edge
set crossbar_band_width 16.0

# A variant of the top changes some of these in a file of its own
if {[info exists ::env(TOP_VARIANT_SETTINGS)] && $::env(TOP_VARIANT_SETTINGS) ne ""} {
  source $::env(TOP_VARIANT_SETTINGS)
}
