# Design loading for every layout stage

# A stage starts from the netlist or from the database of the stage before it.
# From the clock tree on, stages time the slow and fast corners together
# (corners ss ff), each with the register files' one typical view.
proc open_design {input {corners {}}} {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
    }
    if {[llength $corners]} {
        define_corners {*}$corners
        foreach corner $corners {
            set libs [dict get {ss WC_LIB_FILES ff BC_LIB_FILES tt TC_LIB_FILES} $corner]
            foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
            read_liberty $lib
        }
    }
    if {[file extension $input] ne ".odb"} {
        read_verilog $input
        link_design $::env(DESIGN_NAME)
    }
    read_constraints $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
    set_thread_count $::env(NUM_CORES)
    if {[file extension $input] eq ".odb"} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
}

# Stages after the clock tree read the constraints again against the built
# tree and time with propagated clocks.
proc open_clocked_design {input} {
    open_design $input {ss ff}
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# The timer's messages on names that match nothing are kept for the checks.
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set ::unmatched_constraints {}
    foreach line [split $messages "\n"] {
        if {[regexp {not found|does nothing} $line]} {
            lappend ::unmatched_constraints [string trim $line]
        }
    }
}

proc write_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}
