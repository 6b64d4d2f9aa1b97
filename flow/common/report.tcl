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
    set cell_area 0.0
    set hold_cells 0
    set hold_area 0.0
    set threshold {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + $size}]
        }
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $size}]
        # Hold repair names its buffers holdN.
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $size}]
        }
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
        dict incr threshold $vt
    }
    set out [open $reports/${stage}_summary.txt w]
    puts $out [format "worst_slack_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
    puts $out [format "wns_ns %.3f" [expr {min(0, [sta::worst_slack -max]) / 1000.0}]]
    puts $out [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
    puts $out "cells $cells"
    puts $out [format "cell_area_um2 %.1f" $cell_area]
    puts $out "hold_cells $hold_cells"
    puts $out [format "hold_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
    dict for {vt count} $threshold {
        puts $out [format "cells_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
    }
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $area * $dbu * $dbu / [$core area]}]]
    close $out
}

# Setup and hold at each corner, with the clock's insertion and skew
proc report_corners {stage} {
    set reports $::env(REPORTS_DIR)
    set out [open $reports/${stage}_corners.txt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {kind side} {setup max hold min} {
            puts $out [format "%s_%s_wns_ns %.3f" $kind $name [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
            puts $out [format "%s_%s_tns_ns %.3f" $kind $name [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
    }
    close $out
    foreach scene [sta::scenes] {
        set name [$scene name]
        report_clock_latency -scenes $name -digits 1 > $reports/${stage}_latency_$name.txt
        report_clock_skew -scenes $name -digits 1 > $reports/${stage}_skew_$name.txt
        report_clock_skew -hold -scenes $name -digits 1 >> $reports/${stage}_skew_$name.txt
        report_checks -path_delay min -scenes $name -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_$name.txt
        report_checks -path_delay max -scenes $name -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup_$name.txt
    }
}
