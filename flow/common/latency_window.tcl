# Latency window of each partition, sourced at the end of flat_timing.tcl

set window_range 1024
set window_step 2
set window_start [clock seconds]
set window_groups {u_slice0 u_slice1 u_slice2 u_slice3 u_sched top}

proc group_of {name} {
    set parts [split $name /]
    if {[llength $parts] > 1 && [regexp {^u_(slice\d|sched)$} [lindex $parts 0]]} {
        return [lindex $parts 0]
    }
    return top
}

# Constraints again
# The clock report above took the derates off, and no command reads them
# back, so the session's copy of the constraints is read once more. The port
# delays are kept as they are set, to be set again when the group that holds
# their reference register moves.
set port_delays {}
rename set_input_delay window_set_input_delay
rename set_output_delay window_set_output_delay
proc set_input_delay {args} {
    lappend ::port_delays input $args
    window_set_input_delay {*}$args
}
proc set_output_delay {args} {
    lappend ::port_delays output $args
    window_set_output_delay {*}$args
}
read_sdc $out/constraints.sdc
rename set_input_delay {}
rename set_output_delay {}
rename window_set_input_delay set_input_delay
rename window_set_output_delay set_output_delay
set_propagated_clock [all_clocks]

foreach {side before} [list max $setup_slack min $hold_slack] {
    set now [expr {[sta::worst_slack -$side] / 1000.0}]
    if {abs($now - $before) > 0.0005} {
        error "latency window: worst $side slack $now ns after reading the constraints again, $before ns before"
    }
}

# Delay value and options of a recorded port delay
proc delay_words {words} {
    set options {}
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-clock -reference_pin}} {
            lappend options $word [lindex $words [incr i]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend options $word
        } else {
            lappend values $word
        }
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        error "latency window: can't read the port delay '$words'"
    }
    return [list $options {*}$values]
}

set reference_group none
set reference_name none
foreach {kind words} $port_delays {
    lassign [delay_words $words] options
    set at [lsearch -exact $options -reference_pin]
    if {$at >= 0} {
        set name [get_full_name [lindex $options $at+1]]
        if {$reference_name ne "none" && $name ne $reference_name} {
            error "latency window: port delays count from both $reference_name and $name"
        }
        set reference_name $name
        set reference_group [group_of $name]
    }
}

# Clock tree
# Each group's sinks hang below one wire that leads into a branch of that
# group alone. The wire gets the offset as an assigned delay.
set order {}
set frontier [get_property [lindex [all_clocks] 0] sources]
while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
        set name [get_full_name $pin]
        lappend order $name
        set tree_children($name) {}
        set tree_leaf($name) 0
        foreach edge [get_timing_edges -from $pin] {
            if {[$edge role] in {wire combinational}} {
                lappend tree_children($name) [get_full_name [$edge to_pin]] $edge
                lappend next [$edge to_pin]
            } else {
                set tree_leaf($name) 1
            }
        }
    }
    set frontier $next
}
foreach name [lreverse $order] {
    set below {}
    if {$tree_leaf($name)} {
        lappend below [group_of $name]
    }
    foreach {child edge} $tree_children($name) {
        lappend below {*}$tree_below($child)
    }
    set tree_below($name) [lsort -unique $below]
}
foreach group $window_groups {
    set cut($group) {}
}
foreach name $order {
    if {[llength $tree_below($name)] == 1} {
        continue
    }
    foreach {child edge} $tree_children($name) {
        if {[llength $tree_below($child)] == 1} {
            lappend cut([lindex $tree_below($child) 0]) $edge
        }
    }
}
# A group may have several such wires (the narrow top's registers hang below two roots), and then
# they all move together.
foreach group $window_groups {
    set wire_from($group) {}
    set wire_to($group) {}
    if {![llength $cut($group)]} {
        error "latency window: $group has no clock edge of its own"
    }
    foreach edge $cut($group) {
        if {[$edge role] ne "wire"} {
            error "latency window: $group has a clock edge of its own that is no wire"
        }
        lappend wire_from($group) [$edge from_pin]
        lappend wire_to($group) [$edge to_pin]
    }
}

# Wires that leave the same drivers, with their delays
set wires {}
foreach from_pin [concat {*}[lmap group $window_groups { set wire_from($group) }]] {
    set driver [get_full_name $from_pin]
    if {[dict exists $wires $driver]} {
        continue
    }
    foreach edge [get_timing_edges -from $from_pin] {
        if {[$edge role] ne "wire"} {
            continue
        }
        set load [get_full_name [$edge to_pin]]
        dict lappend wires $driver $load
        foreach rise_fall {rise fall} {
            foreach side {min max} {
                set wire_base($load,$rise_fall,$side) [get_property $edge delay_${side}_$rise_fall]
            }
        }
    }
}

# Sinks of each group, as the clock report counts them
foreach group $window_groups {
    set group_sinks($group) {}
}
foreach {pin group owner} $sinks {
    lappend group_sinks([group_of [get_full_name $pin]]) $pin
}
proc sink_arrivals {} {
    set arrivals {}
    foreach group $::window_groups {
        foreach pin $::group_sinks($group) {
            lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Offsets
# An assigned delay is derated like a computed one, and the timer swaps an
# early delay that exceeds the late one, so the offset can't just be divided
# by the derates. The drivers' nets get no derate instead, and every wire on
# them is assigned its delay as derated before, plus the offset on the wire
# of the group that moves.
proc assign_delay {driver load offset} {
    foreach rise_fall {rise fall} {
        foreach side {min max} {
            set_assigned_delay -net -$rise_fall -$side -from [get_pins $driver] -to [get_pins $load] \
                [expr {$::wire_base($load,$rise_fall,$side) * $::derate($side) + $offset}]
        }
    }
}

set derate(min) 1.0
set derate(max) 1.0
set probe [lindex $group_sinks(u_sched) 0]
set probe_early [get_property $probe arrival_min_rise]
set probe_late [get_property $probe arrival_max_rise]
assign_delay [get_full_name [lindex $wire_from(u_sched) 0]] [get_full_name [lindex $wire_to(u_sched) 0]] 100.0
set derate(min) [expr {([get_property $probe arrival_min_rise] - $probe_early) / 100.0}]
set derate(max) [expr {([get_property $probe arrival_max_rise] - $probe_late) / 100.0}]

dict for {driver loads} $wires {
    set net [get_nets -of_objects [get_pins $driver]]
    set_timing_derate -early -net_delay 1.0 $net
    set_timing_derate -late -net_delay 1.0 $net
    foreach load $loads {
        assign_delay $driver $load 0.0
    }
}
foreach {side before} [list max $setup_slack min $hold_slack] {
    set now [expr {[sta::worst_slack -$side] / 1000.0}]
    if {abs($now - $before) > 0.0005} {
        error "latency window: worst $side slack $now ns with the wires' delays assigned, $before ns before"
    }
}

proc shift_group {group offset} {
    foreach from_pin $::wire_from($group) to_pin $::wire_to($group) {
        assign_delay [get_full_name $from_pin] [get_full_name $to_pin] $offset
    }
    if {$group ne $::reference_group} {
        return
    }
    # Port delays count from a register of this group, so they are moved back
    # to leave the ports where they were.
    foreach {kind words} $::port_delays {
        lassign [delay_words $words] options value ports
        if {"-reference_pin" ni $options} {
            continue
        }
        set sign [expr {$kind eq "input" ? -1 : 1}]
        set_${kind}_delay {*}$options [expr {$value + $sign * $offset}] $ports
    }
}

# Every sink of the group moves by the offset, and no other sink
set shift_offset 50.0
set base_arrivals [sink_arrivals]
set shift_rows {}
foreach group $window_groups {
    shift_group $group $shift_offset
    set moved {}
    foreach before $base_arrivals after [sink_arrivals] {
        lappend moved [expr {$after - $before}]
    }
    shift_group $group 0.0
    set index 0
    set own_sum 0.0
    set own_error 0.0
    set other_error 0.0
    foreach other $window_groups {
        foreach pin $group_sinks($other) {
            set early_move [lindex $moved $index]
            set late_move [lindex $moved $index+1]
            incr index 2
            if {$other eq $group} {
                set own_sum [expr {$own_sum + ($early_move + $late_move) / 2}]
                set own_error [expr {max($own_error, abs($early_move - $shift_offset), abs($late_move - $shift_offset))}]
            } else {
                set other_error [expr {max($other_error, abs($early_move), abs($late_move))}]
            }
        }
    }
    set count [llength $group_sinks($group)]
    lappend shift_rows [format "%-9s %6d %9.1f %9.3f %9.3f %9.3f" $group $count $shift_offset \
        [expr {$own_sum / $count}] $own_error $other_error]
    if {$own_error > 0.01 || $other_error > 0.01} {
        error "latency window: moving $group by $shift_offset ps moved its own sinks by up to $own_error ps off, and others by up to $other_error ps"
    }
}

# Interface classes, by the ports and partition pins that a path passes
set class_pins [dict create \
    host [get_ports host*] \
    beat [get_pins u_slice*/beat_*] \
    descriptor [get_pins {u_slice*/desc_* u_sched/desc*}] \
    decision [get_pins {u_slice*/dec_* u_sched/dec*}] \
    config_status [get_pins {u_slice*/cfg_* u_slice*/stat_* u_sched/cfg_* u_sched/stat_*}] \
    scan_join [get_pins {u_slice*/scan_in* u_slice*/scan_out* u_sched/scan_in* u_sched/scan_out*}] \
    scan_port [get_ports {scan_in* scan_out*}] \
    plane [get_ports plane*] \
    credit [get_ports credit*] \
    credit_intake [get_pins u_sched/credit*] \
    ahb [get_ports ahb_*] \
    reset [get_pins {u_slice*/rst_n u_sched/rst_n}]]
set port_classes {host scan_port plane credit ahb}

set top_cells {}
foreach cell [get_cells *] {
    if {[string first / [get_full_name $cell]] < 0 && ![get_property $cell is_hierarchical]} {
        lappend top_cells $cell
    }
}
foreach group $window_groups {
    set group_cells($group) [expr {$group eq "top" ? $top_cells : [get_cells $group/*]}]
}

proc path_words {path} {
    if {$path eq ""} {
        return "none none"
    }
    return "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}

# Worst path of a class that starts or ends in the group
proc class_path {class group end side} {
    set paths [find_timing_paths -$end $::group_cells($group) -through [dict get $::class_pins $class] \
        -path_delay $side -group_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc slack_of {path} {
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# A later clock fails setup on paths that start in the group and hold on
# paths that end in it; an earlier clock the other two.
proc failing_paths {group direction} {
    if {$direction eq "late"} {
        return {from max setup to min hold}
    }
    return {to max setup from min hold}
}

proc worst_failing {group direction class} {
    set best {}
    foreach {end side check} [failing_paths $group $direction] {
        set path [class_path $class $group $end $side]
        if {$path ne "" && ($best eq "" || [slack_of $path] < [slack_of [lindex $best 0]])} {
            set best [list $path $check]
        }
    }
    return $best
}

proc signed {direction offset} {
    expr {$direction eq "late" ? $offset : -$offset}
}

proc evaluate {group direction offset} {
    shift_group $group [signed $direction $offset]
    list [sta::worst_slack -max] [sta::worst_slack -min]
}

proc fails {slacks} {
    expr {[lindex $slacks 0] < 0 || [lindex $slacks 1] < 0}
}

# Worst path of the design, and the first class that it passes
proc first_failure {} {
    set worst {}
    foreach {side check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
            if {$worst eq "" || [get_property $path slack] < [get_property [lindex $worst 0] slack]} {
                set worst [list $path $check $side]
            }
        }
    }
    lassign $worst path check side
    set class other
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    dict for {name pins} $::class_pins {
        if {[llength [find_timing_paths -from $start -through $pins -to $end -path_delay $side -group_path_count 1]]} {
            set class $name
            break
        }
    }
    list $path $check $class
}

# Group windows by bisection
set group_rows {}
set evaluations 0
foreach group $window_groups {
    foreach direction {early late} {
        set pass 0
        set fail none
        set failure {}
        incr evaluations
        if {[fails [evaluate $group $direction $window_range]]} {
            set fail $window_range
            while {$fail - $pass > $window_step} {
                set halfway [expr {($pass + $fail) / 2}]
                incr evaluations
                if {[fails [evaluate $group $direction $halfway]]} {
                    set fail $halfway
                } else {
                    set pass $halfway
                }
            }
            incr evaluations
            evaluate $group $direction $fail
            set failure [first_failure]
        } else {
            set pass $window_range
        }
        shift_group $group 0.0
        set window($group,$direction) [list $pass $fail]
        if {$failure eq ""} {
            lappend group_rows [format "%-9s %-5s %6s %6s %-5s %-13s none none" $group $direction $pass $fail none none]
        } else {
            lassign $failure path check class
            lappend group_rows [format "%-9s %-5s %6s %6s %-5s %-13s %s" $group $direction $pass $fail \
                $check $class [path_words $path]]
        }
    }
}

# Port delays against the mean
# The tolerance of neighbouring clocks counts from the mean arrival at the
# top's registers, as the integration notes publish it, and not from the one
# register that the constraints take as reference. An output path would also
# be credited with the clock path that its register shares with that
# reference, which no neighbour shares. For the class offsets the output
# delays therefore count from the clock edge plus the mean early or late
# arrival, and the input delays, which get no such credit, keep their
# reference but move by its distance from the mean.
set mean_early 0.0
set mean_late 0.0
set mean_count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[llength [split [get_full_name $pin] /]] != 2} {
        continue
    }
    set mean_early [expr {$mean_early + [get_property $pin arrival_min_rise]}]
    set mean_late [expr {$mean_late + [get_property $pin arrival_max_rise]}]
    incr mean_count
}
set mean_early [expr {$mean_early / $mean_count}]
set mean_late [expr {$mean_late / $mean_count}]
set reference_early [get_property [get_pins $reference_name] arrival_min_rise]
set reference_late [get_property [get_pins $reference_name] arrival_max_rise]
set mean_delays {}
foreach {kind words} $port_delays {
    lassign [delay_words $words] options value ports
    if {"-min" in $options} {
        set side min
    } elseif {"-max" in $options} {
        set side max
    } else {
        error "latency window: the port delay '$words' is set for neither -min nor -max"
    }
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0} {
        error "latency window: the port delay '$words' counts from no register"
    }
    if {$kind eq "output"} {
        set options [lreplace $options $at $at+1]
        set value [expr {$value - ($side eq "max" ? $mean_early : $mean_late)}]
    } else {
        set value [expr {$value + ($side eq "min" ? $mean_early - $reference_early : $mean_late - $reference_late)}]
    }
    set_${kind}_delay {*}$options $value $ports
    lappend mean_delays $kind [list {*}$options $value $ports]
}
set port_delays $mean_delays

# Class offsets
# Every path that a class query returns moves by exactly the offset, so its
# slack at no offset is where it fails. One evaluation 2 ps further confirms
# that it does, and the class's next path is taken if it does not.
set class_rows {}
foreach group $window_groups {
    foreach direction {early late} {
        dict for {class pins} $class_pins {
            set pass 0.0
            set fail none
            set found [worst_failing $group $direction $class]
            set path {}
            set check none
            while {$found ne ""} {
                lassign $found path check
                set pass [expr {$pass + max(0.0, [slack_of $path])}]
                if {$pass >= $window_range} {
                    set pass $window_range
                    set path {}
                    set check none
                    break
                }
                set trial [expr {$pass + $window_step}]
                incr evaluations
                evaluate $group $direction $trial
                set found [worst_failing $group $direction $class]
                if {$found ne "" && [slack_of [lindex $found 0]] < 0} {
                    set fail $trial
                    lassign $found path check
                    break
                }
                set pass $trial
            }
            if {$found eq ""} {
                set pass $window_range
                set path {}
                set check none
            }
            shift_group $group 0.0
            set pass_text [format %.1f $pass]
            set fail_text [expr {$fail eq "none" ? "none" : [format %.1f $fail]}]
            lappend class_rows [format "%-13s %-9s %-5s %6s %6s %-5s %s" $class $group $direction \
                $pass_text $fail_text $check [path_words $path]]
        }
    }
}

# Table
set seconds [expr {[clock seconds] - $window_start}]
set table [open $out/latency_window.txt w]
puts $table "# Latency window of session ${corner}_$mode, written by flow/common/latency_window.tcl"
puts $table "session ${corner}_$mode"
puts $table "clock $clock"
puts $table "range_ps $window_range"
puts $table "step_ps $window_step"
puts $table "reference $reference_name $reference_group"
puts $table [format "derate %.4f %.4f" $derate(min) $derate(max)]
puts $table "evaluations $evaluations"
puts $table "seconds $seconds"
puts $table "\[shift\]"
puts $table [format "%-9s %6s %9s %9s %9s %9s" group sinks offset mean error others]
foreach row $shift_rows {
    puts $table $row
}
puts $table "\[groups\]"
puts $table [format "%-9s %-5s %6s %6s %-5s %-13s %s" group move pass fail check class "startpoint endpoint"]
foreach row $group_rows {
    puts $table $row
}
puts $table "\[classes\]"
puts $table [format "%-13s %-9s %-5s %6s %6s %-5s %s" class group move pass fail check "startpoint endpoint"]
foreach row $class_rows {
    puts $table $row
}
puts $table "\[end\] [llength $shift_rows] [llength $group_rows] [llength $class_rows]"
close $table

# Summary
set narrowest {}
foreach group $window_groups {
    foreach direction {early late} {
        set pass [lindex $window($group,$direction) 0]
        if {$narrowest eq "" || $pass < [lindex $narrowest 0]} {
            set narrowest [list $pass $group $direction]
        }
    }
}
set summary [open $out/summary.txt a]
puts $summary "\[latency_window\]"
foreach group $window_groups {
    puts $summary "${group}_early_ps [lindex $window($group,early) 0]"
    puts $summary "${group}_late_ps [lindex $window($group,late) 0]"
}
puts $summary "narrowest_ps [lindex $narrowest 0]"
puts $summary "narrowest_group [lindex $narrowest 1]_[lindex $narrowest 2]"
puts $summary [format "port_mean_early_ps %.3f" $mean_early]
puts $summary [format "port_mean_late_ps %.3f" $mean_late]
puts $summary "seconds $seconds"
close $summary
