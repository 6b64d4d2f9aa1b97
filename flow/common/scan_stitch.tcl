# Scan chains stitched by location

source $::env(FLOW_DIR)/common/procs.tcl

# The flops are taken in a serpentine through horizontal bands, so that
# neighbours in a chain are neighbours on the die, and cut into
# SCAN_CHAINS chains of equal length. A synchronizer's first stage is kept
# just ahead of its second stage, so that it feeds only that flop and never
# ends a chain.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_stage [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGE)] ? $::env(SCAN_SYNC_FIRST_STAGE) : ""}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Units of one flop, or of a first stage and the flop it feeds
set units {}
set followers {}
foreach flop $flops {
    if {$first_stage eq "" || ![string match $first_stage [$flop getName]]} {
        continue
    }
    set next {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "Scan: synchronizer stage [$flop getName] feeds [llength $next] flops"
    }
    dict set followers [$flop getName] [lindex $next 0]
}
set seconds {}
dict for {first second} $followers {
    dict set seconds [$second getName] 1
}
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $seconds $name]} {
        continue
    }
    if {[dict exists $followers $name]} {
        lappend units [list $flop [dict get $followers $name]]
    } else {
        lappend units [list $flop]
    }
}

# Serpentine order, cut into chains
set chain_flops [scan_chain_order $units [llength $flops] $chains]

# Wiring: scan_in[i], SI to QN along the chain, scan_out[i]
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A tie, and the buffers behind it, go once they drive nothing.
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
        if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                remove_unloaded [$iterm getInst]
            }
            odb::dbNet_destroy $net
        }
    }
}

for {set i 0} {$i < $chains} {incr i} {
    set chain [lindex $chain_flops $i]
    set net [port_net $block "scan_in\[$i\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [output_net $block $flop QN]
    }

    # The RTL ties scan_out low; the port moves to the last QN.
    set bterm [$block findBTerm "scan_out\[$i\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            remove_unloaded [$iterm getInst]
        }
        $bterm disconnect
        odb::dbNet_destroy $tied
    }
    $bterm connect $net
    puts "Scan: chain $i holds [llength $chain] flops"
}
