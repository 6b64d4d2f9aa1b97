# Slice pins: host stream on the west edge; on the east edge the beats in the
# north part, descriptors, decisions, registers and counters in the middle
# with the clock at its centre, and reset and scan south of them.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
proc edge_span {edge low high} {
    format "%s:%.2f-%.2f" $edge [expr {$low * $::die_height}] [expr {$high * $::die_height}]
}

place_pin -pin_name clk -layer M4 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports host_*] -region left:*
set_io_pin_constraint -pin_names [get_ports beat_*] -region [edge_span right 0.56 1.0]
set_io_pin_constraint -pin_names [get_ports {desc_* dec_* cfg_* stat_*}] -region [edge_span right 0.30 0.54]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region [edge_span right 0.0 0.28]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
