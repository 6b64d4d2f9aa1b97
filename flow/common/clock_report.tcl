# Clock network of one routed level as tab-separated records, for scripts/clock_report.py

foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_REPORT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
if {$clock_port eq "NULL"} {
    error "clock report: no port $::env(CLOCK_PORT) in $::env(CLOCK_REPORT_DEF)"
}
set out [open $::env(CLOCK_REPORT_OUT) w]

# The shared pin_location calls microns, which here gives three decimals for the records.
source [file join [file dirname [info script]] procs.tcl]
proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc record {args} {
    puts $::out [join $args \t]
}

# Routed length of a net by layer, in um
# The decoder gives each path as points; a via moves to its other layer at
# the same point, and a junction starts a branch from a point already seen.
proc routed_length {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 - 2 - 3 {
                set previous {}
            }
            1 {
                set previous [$decoder getPoint]
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    dict incr lengths [[$decoder getLayer] getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                }
                set previous $point
            }
            12 {
                break
            }
        }
    }
    set result {}
    dict for {layer length} $lengths {
        lappend result $layer [microns $length]
    }
    return $result
}

proc clock_cell {master} {
    expr {[regexp {^(BUF|INV|ICG)} [$master getName]] && ![$master isBlock]}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}


# Level and port
set die [$block getDieArea]
record level [$block getName] [microns [$die dx]] [microns [$die dy]]
foreach bpin [$clock_port getBPins] {
    foreach box [$bpin getBoxes] {
        record port [$clock_port getName] [[$box getTechLayer] getName] \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Tree, breadth first from the port through buffers, inverters and clock gates
# node: name cell x y depth parent net rule flops gates buffers block_pins lengths
# sink: pin master driver x y (block pins only: partitions and SRAMs)
set queue [list [list [$clock_port getNet] port $::env(CLOCK_PORT) {} 0 {} {}]]
set visited {}
while {[llength $queue]} {
    lassign [lindex $queue 0] net kind name cell depth parent location
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set flops 0
    set gates 0
    set buffers 0
    set block_pins 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[clock_cell $master]} {
            if {[string match ICG* [$master getName]]} {
                incr gates
            } else {
                incr buffers
            }
            set next [output_iterm $inst]
            if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend queue [list [$next getNet] cell [$inst getName] [$master getName] \
                    [expr {$depth + 1}] $name [list [microns $x] [microns $y]]]
            }
        } elseif {[$master isBlock]} {
            incr block_pins
            record sink [$inst getName]/[[$iterm getMTerm] getName] [$master getName] $name {*}[pin_location $iterm]
        } else {
            incr flops
        }
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    if {$kind eq "port"} {
        set location {- -}
        set cell -
        set parent -
    }
    record node $name $cell {*}$location $depth $parent [$net getName] $rule $flops $gates $buffers $block_pins \
        [join [routed_length $net] " "]
}
close $out
