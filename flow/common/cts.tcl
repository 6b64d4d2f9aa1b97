# Clock tree, register files on it, then setup and hold repair at SS and FF

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_design $::env(RESULTS_DIR)/2_place.odb {ss ff}

# The timer estimates clock wires on M5, where the router puts most of the
# tree, instead of the platform's value of about 2.7 times M5's resistance.
# The tree builder prices its own wires and is not moved by this.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Register file clock pins off the root
# The tree builder would give the macros a tree of their own, which arrives
# well apart from the flops. They go back on the register tree below.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "Clock: [llength $macro_clock_pins] macro clock pins taken off $::env(CLOCK_PORT)"

# The tree may size the clock gates, which synthesis is kept from choosing.
# It may not copy them: copies cut the slice's insertion by some 35 ps, but
# the equivalence check then found no partner for them and gave no verdict.
unset_dont_use [get_lib_cells */ICGx*]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -no_inverters
set_dont_use [get_lib_cells */ICGx*]

# Ungated leaf nets of the tree: nets reached from the root through clock
# buffers alone that drive flops
set leaf_nets {}
set reached [list $clock_net]
set visited [dict create [$clock_net getName] 1]
while {[llength $reached]} {
    set net [lindex $reached 0]
    set reached [lrange $reached 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && ![dict exists $visited [$next getName]]} {
                dict set visited [$next getName] 1
                lappend reached $next
            }
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set drives_flops 1
        }
    }
    if {$drives_flops && $net ne $clock_net} {
        lappend leaf_nets $net
    }
}

# Register file clock pins on the register tree
# A macro clock pin loads as much as some 40 flops, so each pin gets a leaf
# buffer of its own beside it, fed from the net that feeds the nearest leaf
# buffer. It then sits at the same depth as the flops.
set core [$block getCoreArea]
set leaf_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach net $leaf_nets {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest [$driver getInst]
                    set nearest_distance $distance
                }
            }
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set macro_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    # Plain characters only: an escaped bracket in a net name breaks SPEF readers.
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $macro_name _]_$pin_name"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$leaf_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$leaf_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "Clock: %s/%s on %s, fed from %s" $macro_name $pin_name $name [$feed getName]]
}
global_connect
detailed_placement

estimate_parasitics -placement
report_corners 3_1_tree

# Port budgets against the built tree
# The constraints take their reference pin from the mean arrival at the
# registers, so they are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design

# Setup and hold repair, and the stage's results
source $::env(FLOW_DIR)/common/procs.tcl
finish_cts $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
