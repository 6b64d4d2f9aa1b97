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
lassign $names first second third fourth
set second_x [clear_of_tracks $second [expr {$left + $ram_width + $channel}]]
set third_x [expr {$second_x + $ram_width}]
set fourth_x [clear_of_tracks $fourth [expr {$third_x + $ram_width + $channel}]]
place_on_grid $first $left $bottom MY
place_on_grid $second $second_x $bottom R0
place_on_grid $third $third_x $bottom MY
place_on_grid $fourth $fourth_x $bottom R0
