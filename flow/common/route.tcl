# Detailed routing and the antenna check

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/procs.tcl
open_clocked_design $::env(RESULTS_DIR)/4_groute.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(RESULTS_DIR)/4_groute.guide

# No V4 inside the register files' pin edges
# A fakeregfile blocks M4 only from 100 nm inside its pin edge, and its
# supply bars start 48 nm inside it. The router dropped vias from M5 into
# that strip and left their M4 pads against the bar ends, so V4 is blocked
# from the pins' inner edge to the M4 blockage. A macro whose M4 blockage
# covers its pins gets none.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set pin_edge ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m4 && ($pin_edge eq "" || [$box xMax] > $pin_edge)} {
                    set pin_edge [$box xMax]
                }
            }
        }
    }
    set blocked ""
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m4 && ($blocked eq "" || [$box xMin] < $blocked)} {
            set blocked [$box xMin]
        }
    }
    if {$pin_edge eq "" || $blocked eq "" || $blocked <= $pin_edge} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set left [expr {[$box xMax] - $blocked}]
        set right [expr {[$box xMax] - $pin_edge}]
    } else {
        set left [expr {[$box xMin] + $pin_edge}]
        set right [expr {[$box xMin] + $blocked}]
    }
    odb::dbObstruction_create $block [$tech findLayer V4] $left [$box yMin] $right [$box yMax]
}

route_and_check $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
