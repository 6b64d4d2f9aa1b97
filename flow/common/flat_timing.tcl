# Flat timing of fas_top with the partitions' full netlists, one corner and mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out

# Cells, macros and netlists
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_SCHED_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# read_spef -path refuses a partition's port nets unless the hierarchy is kept.
link_design -hier fas_top

# Parasitics
# Every level is read with its own SPEF, and the reader's warnings are
# counted, because a name that the netlist lacks is only warned about and
# leaves that net without its wires.
set spef_files [list top $::env(FLAT_TOP_SPEF)]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend spef_files $instance $::env(FLAT_SLICE_SPEF)
}
lappend spef_files u_sched $::env(FLAT_SCHED_SPEF)
set spef_warnings {}
foreach {name spef} $spef_files {
    if {$spef eq "" || ![file isfile $spef] || [file size $spef] == 0} {
        error "flat timing: no SPEF for $name at '$spef'"
    }
    set path [expr {$name eq "top" ? {} : [list -path $name]}]
    with_output_to_variable messages { read_spef {*}$path $spef }
    puts -nonewline $messages
    dict set spef_warnings $name [llength [regexp -all -inline -line -nocase {^.*warning.*$} $messages]]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $out/unannotated.txt w]
puts -nonewline $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: no driver counts in the annotation report ($out/unannotated.txt)"
}

# Constraints of the mode, read as after the clock tree
# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, which sees the partitions as views. Read flat, the
# constraints' helper takes the partitions' registers into the mean as well,
# and its reference then lies 10 to 15 ps early at FF. The layout tool keeps
# the helper's own procedures as they are, so a copy of the constraints is read
# in which the helper is not sourced and its call is replaced by the procedure
# below, which measures the top's registers alone.
proc top_mean_arrival {clock} {
    set_propagated_clock [get_clocks $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[llength [split [get_full_name $pin] /]] != 2} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
            error "flat timing: [get_full_name $pin] has no arrival of $clock"
        }
        lappend arrivals $pin [expr {($early + $late) / 2}]
    }
    if {![llength $arrivals]} {
        error "flat timing: no register of the top is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest {}
    dict for {pin time} $arrivals {
        set gap [expr {abs($time - $mean)}]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $pin
            set nearest_gap $gap
        }
    }
    set ::port_reference [list [get_full_name $nearest] $mean]
    return [list -clock $clock -reference_pin $nearest]
}

set ::clock_tree_built 1
set file [open $::env(FLAT_SDC)]
set constraints [read $file]
close $file
if {![regexp -line {^\s*source\s+(\S+)\s*$} $constraints line helper]} {
    error "flat timing: no helper sourced in $::env(FLAT_SDC)"
}
if {![regexp {at_mean_arrival} $constraints]} {
    error "flat timing: $::env(FLAT_SDC) sets no port reference"
}
set constraints [string map [list $line "# $line"] $constraints]
regsub -all {\mat_mean_arrival\M} $constraints top_mean_arrival constraints
set file [open $out/constraints.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $out/constraints.sdc
set_propagated_clock [all_clocks]
set clock [get_name [lindex [all_clocks] 0]]

# The register that the port budgets count from must be one of the top's own.
if {![info exists ::port_reference]} {
    error "flat timing: the constraints name no reference register"
}
lassign $::port_reference reference reference_mean
if {[llength [split $reference /]] != 2} {
    error "flat timing: port budgets count from $reference, which is not a register of the top"
}

# Paths, with the constraints' derates
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/hold.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $out/hold_ends.txt
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
with_output_to_variable text { check_setup -unconstrained_endpoints }
# The check prints nothing at all when every endpoint is constrained.
if {[string trim $text] eq ""} {
    set unconstrained 0
} elseif {![regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained]} {
    error "flat timing: no endpoint count in '[string trim $text]'"
}

set setup_slack [expr {[sta::worst_slack -max] / 1000.0}]
set hold_slack [expr {[sta::worst_slack -min] / 1000.0}]
set setup_tns [expr {[sta::total_negative_slack -max] / 1000.0}]
set hold_tns [expr {[sta::total_negative_slack -min] / 1000.0}]

# Clock insertion and skew without derates, as the clock budget counts them
unset_timing_derate

# Sinks: flop clock pins, and every clock pin of the SRAMs, whose write
# clocks are no register clocks to the timer
set macros [get_cells -hierarchical -filter "is_memory == 1"]
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] is_memory]} {
        continue
    }
    # Spare flops keep their clock pins on their group's tie net until an ECO
    # uses them, so they are counted apart until then. A used one is a sink.
    if {[regexp {(^|/)spare_(\d+)_[^/]+/[^/]+$} [get_full_name $pin] -> - spare_group]} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [regexp "(^|/)spare_${spare_group}_low\$" [get_full_name $net]]} {
            incr spare_flops
            continue
        }
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    set group [expr {[regexp {^u_(slice\d|sched)$} $owner] ? $owner : "top"}]
    lappend sinks $pin $group $owner
}
foreach macro $macros {
    set owner [lindex [split [get_full_name $macro] /] 0]
    set group [expr {[string match u_slice* $owner] ? "slice_srams" : "sched_srams"}]
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        lappend sinks $pin $group $owner
    }
}

# Early and late rising arrival at each sink, and the same below the
# partition's own clock pin
set groups {u_slice0 u_slice1 u_slice2 u_slice3 u_sched slice_srams sched_srams top}
foreach group $groups {
    set early($group) {}
    set late($group) {}
    set middle($group) {}
    set below_early($group) {}
    set below_late($group) {}
}
set unclocked 0
foreach {pin group owner} $sinks {
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {![string is double -strict $pin_early] || ![string is double -strict $pin_late] || abs($pin_late) > 1e9} {
        incr unclocked
        continue
    }
    lappend early($group) $pin_early
    lappend late($group) $pin_late
    lappend middle($group) [expr {($pin_early + $pin_late) / 2}]
    if {$group ne "top"} {
        set partition_pin [get_pins $owner/clk]
        lappend below_early($group) [expr {$pin_early - [get_property $partition_pin arrival_min_rise]}]
        lappend below_late($group) [expr {$pin_late - [get_property $partition_pin arrival_max_rise]}]
    }
}

proc ns {values reduce} {
    if {![llength $values]} {
        return none
    }
    if {$reduce eq "mean"} {
        set value [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    } else {
        set value [tcl::mathfunc::$reduce {*}$values]
    }
    format %.3f [expr {$value / 1000.0}]
}

set all_early {}
set all_late {}
foreach group $groups {
    lappend all_early {*}$early($group)
    lappend all_late {*}$late($group)
}
set flat_skew none
if {[llength $all_late]} {
    set flat_skew [format %.3f [expr {([tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]) / 1000.0}]]
}

# Clock report
set report [open $out/clock.txt w]
puts $report "Clock $clock at $corner, mode $mode, without derates: insertion from port clk, ns"
puts $report "Min is the earliest early arrival, max the latest late one, mean that of their midpoints."
puts $report ""
puts $report [format "%-12s %6s %7s %7s %7s   %9s %9s" group sinks min mean max "below min" "below max"]
foreach group $groups {
    puts $report [format "%-12s %6d %7s %7s %7s   %9s %9s" $group [llength $late($group)] \
        [ns $early($group) min] [ns $middle($group) mean] [ns $late($group) max] \
        [ns $below_early($group) min] [ns $below_late($group) max]]
}
puts $report ""
puts $report [format "%-12s %6d %7s %7s %7s" all [llength $all_late] [ns $all_early min] "" [ns $all_late max]]
puts $report "flat skew $flat_skew ns over [llength $all_late] sinks, $unclocked sinks without $clock"
puts $report "Below is measured from the partition's clk pin, for the partitions' own trees."
close $report
report_clock_latency -digits 1 >> $out/clock.txt

# Summary
set summary [open $out/summary.txt w]
puts $summary "\[session\]"
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "clock $clock"
puts $summary "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "top_spef $::env(FLAT_TOP_SPEF)"
dict for {name count} $spef_warnings {
    puts $summary "spef_warnings_$name $count"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"
puts $summary "\[timing\]"
puts $summary [format "setup_worst_slack_ns %.3f" $setup_slack]
puts $summary [format "setup_wns_ns %.3f" [expr {min(0, $setup_slack)}]]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_worst_slack_ns %.3f" $hold_slack]
puts $summary [format "hold_tns_ns %.3f" $hold_tns]
puts $summary "unconstrained_endpoints $unconstrained"
puts $summary "port_reference $reference"
puts $summary [format "port_reference_mean_ns %.3f" [expr {$reference_mean / 1000.0}]]
puts $summary "\[clock\]"
puts $summary "sinks [llength $all_late]"
puts $summary "unclocked_sinks $unclocked"
puts $summary "spare_flops $spare_flops"
foreach group $groups {
    puts $summary "${group}_sinks [llength $late($group)]"
    puts $summary "${group}_min_ns [ns $early($group) min]"
    puts $summary "${group}_mean_ns [ns $middle($group) mean]"
    puts $summary "${group}_max_ns [ns $late($group) max]"
    if {$group ne "top"} {
        puts $summary "${group}_below_pin_min_ns [ns $below_early($group) min]"
        puts $summary "${group}_below_pin_max_ns [ns $below_late($group) max]"
    }
}
puts $summary "insertion_max_ns [ns $all_late max]"
puts $summary "flat_skew_ns $flat_skew"
close $summary

# Latency window of each group, when asked for
if {[info exists ::env(FLAT_LATENCY_WINDOW)] && $::env(FLAT_LATENCY_WINDOW) eq "1"} {
    source [file join [file dirname [info script]] latency_window.tcl]
}
