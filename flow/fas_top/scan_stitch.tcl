# Top scan chains, stitched by location after a first placement

source [file join [file dirname [info script]] .. common procs.tcl]

set block [ord::get_db_block]
set chains 4
set first_stage {u_reset.u_sync.first_stage*}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Units of one flop, or of the synchronizer's first stage and the flop it feeds
# The first stage stays just ahead of its second, so that it feeds only that flop and never
# ends a chain. The flops have QN alone, so an inverter may stand between the two stages.
proc flops_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(INV|BUF)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[flops_fed_by $output]
      }
    }
  }
  return $found
}

set followers {}
foreach flop $flops {
  if {![string match $first_stage [$flop getName]]} {
    continue
  }
  set next [flops_fed_by [[$flop findITerm QN] getNet]]
  if {[llength $next] != 1} {
    error "scan: synchronizer stage [$flop getName] feeds [llength $next] flops"
  }
  dict set followers [$flop getName] [lindex $next 0]
}
set units {}
set taken {}
foreach flop $flops {
  if {[dict exists $taken [$flop getName]]} {
    continue
  }
  if {[dict exists $followers [$flop getName]]} {
    set second [dict get $followers [$flop getName]]
    lappend units [list $flop $second]
    dict set taken [$second getName] 1
  } else {
    lappend units [list $flop]
  }
  dict set taken [$flop getName] 1
}

# Serpentine order, cut into chains
set chain_flops [scan_chain_order $units [llength $flops] $chains]

# Wiring
# Chain i enters the top's flops where the RTL leaves it, at the scheduler's scan_out[i], and
# runs from SI to QN along the chain to the port scan_out[i].
set sched ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fas_sched"} {
    set sched $inst
  }
}
for {set i 0} {$i < $chains} {incr i} {
  set net [[$sched findITerm "scan_out\[$i\]"] getNet]
  set port [$block findBTerm "scan_out\[$i\]"]
  if {[$port getNet] eq $net} {
    $port disconnect
  }
  foreach flop [lindex $chain_flops $i] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_QN"]
      [$flop findITerm QN] connect $net
    }
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
  puts "scan: top chain $i holds [llength [lindex $chain_flops $i]] flops"
}
