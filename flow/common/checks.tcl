# Checks that stop the flow: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies

set failures {}
set block [ord::get_db_block]

# Constraints
foreach line $::unmatched_constraints {
    lappend failures "constraint: $line"
}

# Endpoints and ports without timing
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
}
foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing: [string trim $line]"
    }
}

# Macros: fixed, inside the core, on the manufacturing grid, apart from each
# other and from the rows
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
                && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps row [$row getName]"
            break
        }
    }
}

# Supplies: every supply pin on its net, and each net's grid joined up
# (cells are not on their rows before legal placement, so the grid is
# checked as at the floorplan)
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

set out [open $::env(REPORTS_DIR)/checks.txt w]
puts $out "checks: [llength $failures] failures"
foreach failure $failures {
    puts $out $failure
}
close $out
if {[llength $failures]} {
    puts "Checks failed:\n[join [lrange $failures 0 19] \n]"
    exit 1
}
