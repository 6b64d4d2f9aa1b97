# gatesyn script for every level; tools.mk passes the level through SYNTH_* variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow corner, every threshold, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and polarity, so that sign-off's rtl check
# and the equivalence check pair them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set options {}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}] {
    lappend options -parameter $parameter
}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Kept cells and nets, by name pattern. A pattern that names nothing stops
# the run, so that a renamed instance cannot lose its keep unseen.
foreach pattern [expr {[info exists ::env(SYNTH_DONT_TOUCH)] ? $::env(SYNTH_DONT_TOUCH) : ""}] {
    set cells [get_cells -quiet $pattern]
    set nets [get_nets -quiet $pattern]
    if {![llength $cells] && ![llength $nets]} {
        error "SYNTH_DONT_TOUCH: no cell or net matches $pattern"
    }
    if {[llength $cells]} {
        set_dont_touch $cells
    }
    if {[llength $nets]} {
        set_dont_touch $nets
    }
}

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v
