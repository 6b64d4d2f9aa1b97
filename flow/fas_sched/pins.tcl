# Scheduler pins: each slice's descriptors and decisions on the west edge,
# slice 0 to the south; credit ports on the east edge, plane 0 to the south;
# registers, reset, scan and the clock (at the middle) on the south edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

for {set slice 0} {$slice < 4} {incr slice} {
    set_io_pin_constraint -pin_names [get_ports [list desc${slice}_* dec${slice}_*]] \
        -region [format "left:%.2f-%.2f" [expr {$slice * $die_height / 4}] [expr {($slice + 1) * $die_height / 4}]]
}
for {set plane 0} {$plane < 8} {incr plane} {
    set_io_pin_constraint -pin_names [get_ports credit${plane}_*] \
        -region [format "right:%.2f-%.2f" [expr {$plane * $die_height / 8}] [expr {($plane + 1) * $die_height / 8}]]
}
set_io_pin_constraint -pin_names [get_ports {cfg_* stat_* rst_n scan_*}] -region bottom:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
