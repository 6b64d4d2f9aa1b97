# Macro placement on the pin grid

# The SRAM pins are M4 bars on a side edge, so a macro's y puts them on the
# M4 tracks, rounded down or up as asked to keep a macro that is flush with
# a core edge inside the core. Its x stays as given, on the manufacturing grid,
# so that macros placed back to back abut exactly.
proc place_on_grid {name x y orientation {rounding down}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set pitch [expr {[lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]}]
    set pin_center ""
    foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$pin_center eq "" && [$mterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getName] eq "M4"} {
                    set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    set offset [expr {([lindex [$tracks getGridY] 0] - $pin_center) % $pitch}]
    set steps [expr {($y * $dbu - $offset) / double($pitch)}]
    set steps [expr {$rounding eq "up" ? ceil($steps) : floor($steps)}]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {$offset + int($steps) * $pitch}]
    place_macro -macro_name $name -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]] \
        -orientation $orientation -exact
}

# A row of macros starts on the site grid of the core.
proc site_aligned {x} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core_left [[$block getCoreArea] xMin]
    expr {double($core_left + round(($x * $dbu - $core_left) / $site_width) * $site_width) / $dbu}
}

# West-facing M4 pins between M5 tracks
# The macros block M1 to M4 only, so the router may drop a via from an M5
# track straight onto an M4 pin. On a pin at a macro's west edge that via's
# M4 end then comes within spacing of the macro's own supply bars, which
# start 24 nm east of the pins. The macro moves east by less than one M5
# pitch, until its pins lie midway between two M5 tracks.
proc clear_of_tracks {name x} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set grid [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
    set offset [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $offset}]
    set pin_width ""
    foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$pin_width eq "" && [$mterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getName] eq "M4"} {
                    set pin_width [$box dx]
                }
            }
        }
    }
    set x_dbu [expr {round($x * $dbu)}]
    set target [expr {($pitch - $pin_width) / 2}]
    set shift [expr {($target - ($x_dbu - $offset)) % $pitch}]
    expr {double($x_dbu + $shift) / $dbu}
}
