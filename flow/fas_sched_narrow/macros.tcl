# Narrow scheduler register files: two upright columns against the east and
# north core edges, facing one channel. The credit files stand in two pairs,
# banks 0 and 1 below banks 2 and 3, and the sequence file tops the east column.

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
lassign [lsort -dictionary [dict keys $credit]] bank0 bank1 bank2 bank3
set sequence_name [lindex [dict keys $sequence] 0]

set credit_master [[dict get $credit $bank0] getMaster]
set width [expr {double([$credit_master getWidth]) / $dbu}]
set credit_height [expr {double([$credit_master getHeight]) / $dbu}]
set sequence_height [expr {double([[[dict get $sequence $sequence_name] getMaster] getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL)
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set m5_grid [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set m5_pitch [expr {double([lindex $m5_grid 1] - [lindex $m5_grid 0]) / $dbu}]

# Stacked macros stand two row halos apart, so that no row is left between them.
set gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]

# East column
# Its macros are in R0, pins west. Moving their pins off the M5 tracks can
# push them past the core edge, and then they step back one M5 pitch, which
# leaves them less than a site from the edge.
set east [clear_of_tracks $bank1 [expr {$core_right - $width}]]
if {$east + $width > $core_right + 1e-6} {
    set east [expr {$east - $m5_pitch}]
}
set west [site_aligned [expr {$east - $channel - $width}]]

proc bottom_of {name} {
    set block [ord::get_db_block]
    expr {double([[[$block findInst $name] getBBox] yMin]) / [$block getDefUnits]}
}

place_on_grid $sequence_name $east [expr {$core_top - $sequence_height}] R0 down
set upper [expr {[bottom_of $sequence_name] - $gap - $credit_height}]
place_on_grid $bank2 $west $upper MY down
place_on_grid $bank3 $east $upper R0 down
set lower [expr {min([bottom_of $bank2], [bottom_of $bank3]) - $gap - $credit_height}]
place_on_grid $bank0 $west $lower MY down
place_on_grid $bank1 $east $lower R0 down

# Soft placement blockage over the channel
# Every M4 track along both sides of the channel ends in a pin. With the
# placer's usual density there, global routing overflowed at the pin edges
# and detailed routing left shorts to the macros' supply bars. Global
# placement leaves the channel empty, and only legalization and repair put
# cells there.
set west_low [[$block findInst $bank0] getBBox]
set west_high [[$block findInst $bank2] getBBox]
set east_low [[$block findInst $bank1] getBBox]
set blockage [odb::dbBlockage_create $block [$west_low xMax] [$west_low yMin] [$east_low xMin] [$west_high yMax]]
$blockage setSoft
