# Frame buffer: four SRAMs in one row across the slice. Each half's pair
# faces its pins into one logic channel, and the two pairs stand back to back.

source $::env(FLOW_DIR)/common/macro_grid.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        dict set rams [$inst getName] $inst
    }
}
if {[dict size $rams] != 4} {
    error "Macros: expected 4 fakeram_256x128, found [dict size $rams]"
}
set names [lsort -dictionary [dict keys $rams]]

# Pins are on the west side in R0, so MY turns them east.
set ram_master [[dict get $rams [lindex $names 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL)
set row_width [expr {4 * $ram_width + 2 * $channel}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set left [site_aligned [expr {$core_left + ($core_width - $row_width) / 2}]]
set bottom [expr {$core_bottom + ($core_height - $ram_height) / 2}]
set places [list \
    [list 0 MY] \
    [list [expr {$ram_width + $channel}] R0] \
    [list [expr {2 * $ram_width + $channel}] MY] \
    [list [expr {3 * $ram_width + 2 * $channel}] R0]]
foreach name $names place $places {
    lassign $place offset orientation
    place_on_grid $name [expr {$left + $offset}] $bottom $orientation
}
