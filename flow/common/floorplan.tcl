# Floorplan: outline, macros, rows and taps, pins, power grid, scan flops

source $::env(FLOW_DIR)/common/open.tcl
open_design $::env(NETLIST)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline at the target utilization, which counts the macros with the
# cells over the whole core, as sign-off's utilization does (taps aside).
# The height is either set (by the macros) or follows from the aspect
# ratio; both round up to whole rows and sites.
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getClass] eq "CORE"} {
            set site $candidate
        }
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
if {[info exists ::env(CORE_HEIGHT)]} {
    set height $::env(CORE_HEIGHT)
} else {
    set height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
}
set rows [expr {int(ceil($height / $row_height - 1e-6))}]
# A level whose outline was fixed by an earlier release gives its core width.
if {[info exists ::env(CORE_WIDTH)]} {
    set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
} else {
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width - 1e-6))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set outline [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f x %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $outline [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# Macros, then rows cut around them (the keep-out) with taps on every piece
source $::env(MACRO_PLACEMENT_TCL)
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source $::env(IO_PLACEMENT_TCL)
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/pdn.tcl

write_stage 1_floorplan
