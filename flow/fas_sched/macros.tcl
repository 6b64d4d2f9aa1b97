# Scheduler register files: credit SRAMs in two pairs, one along the north
# edge and one along the south edge, each pair facing its pins into one
# channel; the sequence SRAM stands back to back with the north pair.

source $::env(FLOW_DIR)/common/macro_grid.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set credit {}
set sequence {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { dict set credit [$inst getName] $inst }
        fakeregfile_64x64 { dict set sequence [$inst getName] $inst }
    }
}
if {[dict size $credit] != 4 || [dict size $sequence] != 1} {
    error "Macros: expected 4 fakeregfile_128x64 and 1 fakeregfile_64x64, found [dict size $credit] and [dict size $sequence]"
}
set credit_names [lsort -dictionary [dict keys $credit]]
set sequence_name [lindex [dict keys $sequence] 0]

set credit_master [[dict get $credit [lindex $credit_names 0]] getMaster]
set width [expr {double([$credit_master getWidth]) / $dbu}]
set credit_height [expr {double([$credit_master getHeight]) / $dbu}]
set sequence_height [expr {double([[[dict get $sequence $sequence_name] getMaster] getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL)

# Pins are on the west side in R0, so MY turns them east. Both rows are
# centred on the core, flush with its north and south edges.
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_width [expr {3 * $width + $channel}]
set left [site_aligned [expr {$core_left + (double([$core dx]) / $dbu - $row_width) / 2}]]

set east [clear_of_tracks [lindex $credit_names 1] [expr {$left + $width + $channel}]]
set north [expr {$core_top - $credit_height}]
place_on_grid [lindex $credit_names 0] $left $north MY down
place_on_grid [lindex $credit_names 1] $east $north R0 down
place_on_grid $sequence_name [expr {$east + $width}] [expr {$core_top - $sequence_height}] MY down
place_on_grid [lindex $credit_names 2] $left $core_bottom MY up
place_on_grid [lindex $credit_names 3] $east $core_bottom R0 up

# Soft placement blockages over the two channels
# Every M4 track along both sides of a channel ends in a pin. With the
# placer's usual density there the global router overflowed at the pin
# edges, and detailed routing left shorts to the macros' supply bars. Global
# placement now leaves the channels empty, and only legalization and repair
# put cells there.
foreach {west east} $credit_names {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}
