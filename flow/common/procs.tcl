# Steps shared by the partitions' and the top's stages

# Scan order
# Units of one or two flops go in a serpentine through horizontal bands about
# 5 um tall (lsort is stable), and are cut into chains of equal length.
proc scan_chain_order {units flop_count chains} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bands [expr {max(1, int([$core dy] / (5.0 * $dbu)))}]
    set band_height [expr {double([$core dy]) / $bands}]
    set ordered {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set chain 0
    set length 0
    set chain_flops [lrepeat $chains {}]
    foreach entry $ordered {
        set unit [lindex $entry 2]
        if {$length >= ($chain + 1) * double($flop_count) / $chains && $chain < $chains - 1} {
            incr chain
        }
        lset chain_flops $chain [concat [lindex $chain_flops $chain] $unit]
        incr length [llength $unit]
    }
    return $chain_flops
}

# Clock tree end
# Setup, then hold repair, legal placement and the stage's results
proc finish_cts {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin

    # Ends that miss hold before repair
    report_checks -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1 \
        -format end -digits 1 > $::env(REPORTS_DIR)/3_cts_hold_ends.txt
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    estimate_parasitics -placement

    report_stage 3_cts
    report_corners 3_cts
    write_stage 3_cts
}

# Global route end
# Setup and hold repair on the routes, then the routes made whole again
proc finish_groute {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    # Overflow left after the repair stops the stage here.
    global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/4_congestion.rpt

    estimate_parasitics -global_routing
    report_stage 4_groute
    report_corners 4_groute
    write_stage 4_groute
    write_guides $::env(RESULTS_DIR)/4_groute.guide
}

# Detailed routing, and the count of the router's violations
proc route_with_report {drc_report bottom_layer top_layer} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    return $violations
}

# Detailed routing with its violation counts
proc route_and_check {bottom_layer top_layer} {
    set violations [route_with_report $::env(REPORTS_DIR)/5_route_drc.rpt $bottom_layer $top_layer]

    # The kit's LEF has no antenna rules, so this finds nothing by construction.
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.txt]

    set out [open $::env(REPORTS_DIR)/5_route_summary.txt w]
    puts $out "drc_violations $violations"
    puts $out "antenna_violations $antennas"
    close $out

    # A route with violations keeps its database for a look, but gets no DEF,
    # so the later stages never start from it.
    write_db $::env(RESULTS_DIR)/5_route.odb
    if {$violations || $antennas} {
        puts "Route: $violations violations and $antennas antenna faults left (reports/5_route_drc.rpt)"
        exit 1
    }
    write_def $::env(RESULTS_DIR)/5_route.def
}

# Final layout, netlist and extracted timing
# The DEF is written before extraction, which adds nothing to it. ASAP7 has
# one set of extraction rules, so both corners read the same SPEF.
proc write_final {netlist_removed_cells rcx_rules} {
    write_stage 6_final
    write_verilog -remove_cells $netlist_removed_cells $::env(RESULTS_DIR)/6_final.v

    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(RESULTS_DIR)/6_final.spef
    read_spef $::env(RESULTS_DIR)/6_final.spef

    report_stage 6_final
    report_corners 6_final

    # Insertion and skew without the on-chip variation derates, as the clock
    # budget counts them
    unset_timing_derate
    foreach scene {ss ff} {
        report_clock_latency -scenes $scene -digits 1 > $::env(REPORTS_DIR)/6_final_latency_nominal_$scene.txt
    }
}

# Microns of a database length, and the middle of an instance pin
proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [microns $x] [microns $y]
}
