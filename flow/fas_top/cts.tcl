# fas_top clock tree: the trunk to the partitions and the top's own tree, then repair at SS and FF

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
open_top $::env(TOP_RESULTS)/2_place.odb

# Clock wires are mostly on M5 and above, at about a third of the platform's estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_trunk.tcl]

estimate_parasitics -placement
report_corners 3_1_tree

# Port budgets against the built tree
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_opt_config -keep_port_buffers 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
finish_cts 0 $hold_margin
