# Narrow scheduler pins: each slice's descriptors and decisions on the west
# edge where they face that slice; credit ports on the east edge, plane 0 to
# the south; registers, reset, scan and the clock (at the middle) on the south edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Descriptor and decision pins opposite the slices
# In the top the scheduler stands at mid-height of the slice column. Each
# slice's descriptor and decision pins span 34.38 to 48.68 um from its south
# edge, counted from the north edge in u_slice0 and u_slice1, which are
# mirrored. The pins of u_slice1 and u_slice2 get the same span here; those
# of u_slice0 and u_slice3 lie beyond the scheduler's ends, so theirs take a
# span of the same length at the south and the north end.
set top_height 382.86
set slice_height 90.18
set slice_bottoms {6.516 99.732 192.912 286.128}
set slice_mirrored {1 1 0 0}
set pins_low 34.38
set pins_high 48.68
set offset [expr {($top_height - $die_height) / 2}]
set span [expr {$pins_high - $pins_low}]
for {set slice 0} {$slice < 4} {incr slice} {
    set bottom [lindex $slice_bottoms $slice]
    if {[lindex $slice_mirrored $slice]} {
        set low [expr {$bottom + $slice_height - $pins_high - $offset}]
    } else {
        set low [expr {$bottom + $pins_low - $offset}]
    }
    set low [expr {min(max($low, 0), $die_height - $span)}]
    set_io_pin_constraint -pin_names [get_ports [list desc${slice}_* dec${slice}_*]] \
        -region [format "left:%.2f-%.2f" $low [expr {$low + $span}]]
}

for {set plane 0} {$plane < 8} {incr plane} {
    set_io_pin_constraint -pin_names [get_ports credit${plane}_*] \
        -region [format "right:%.2f-%.2f" [expr {$plane * $die_height / 8}] [expr {($plane + 1) * $die_height / 8}]]
}
set_io_pin_constraint -pin_names [get_ports {cfg_* stat_* rst_n scan_*}] -region bottom:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
