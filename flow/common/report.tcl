# Timing and area figures of a stage

proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${stage}_endpoints.txt

    # Worst path out of each macro's read data (the scheduler's credit loop among them)
    set macro_paths $reports/${stage}_macro_paths.txt
    close [open $macro_paths w]
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend masters [[$inst getMaster] getName]
        }
    }
    foreach master [lsort -unique $masters] {
        foreach macro [get_cells -filter "ref_name == $master" *] {
            report_checks -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"] \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $macro_paths
        }
    }

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set cells 0
    set area 0.0
    set threshold {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $size}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
        dict incr threshold $vt
    }
    set out [open $reports/${stage}_summary.txt w]
    puts $out [format "worst_slack_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
    puts $out [format "wns_ns %.3f" [expr {min(0, [sta::worst_slack -max]) / 1000.0}]]
    puts $out [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
    puts $out "cells $cells"
    dict for {vt count} $threshold {
        puts $out [format "cells_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
    }
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $area * $dbu * $dbu / [$core area]}]]
    close $out
}
