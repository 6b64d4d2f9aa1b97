# fas_top release 2.2: STATUS.BUS_ERROR and version 0x02 on the spare cells of the 2.1 top
#
# Every cell of the 2.1 top stays where it is. The change takes the spare
# groups nearest the slave's data-phase registers, cuts the inputs that it
# uses from their groups' tie nets, and wires the new logic, the flag's clock
# and scan stitch and the two version bits' partner ties. Hold on the new ends
# is met with the groups' hold delays. The patched DEF leaves the changed nets
# unrouted for the router's own session (route.tcl).

source [file join [file dirname [info script]] .. fas_top corners.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
open_top $::env(STATUS_START)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(STATUS_SPEF_SS)
read_spef -corner ff $::env(STATUS_SPEF_FF)
set block [ord::get_db_block]

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc inst_location {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_location [$iterm getInst]]
    }
  }
  error "status: [$net getName] has no driver"
}

# Registers of the slave, by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ahb\.([^$]+)\$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "status: no register u_ahb.$name"
  }
  dict get $::registers $name
}
proc register_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "status: u_ahb.$name/$pin is open"
  }
  return $net
}

set anchor_points {}
foreach name {write_pending error_pending read_pending ahb_hrdata[0] offset[0] offset[1] offset[2] offset[3] offset[4] offset[5]} {
  lappend anchor_points [inst_location [register $name]]
}
set anchor [centre $anchor_points]
puts [format "status: slave's data-phase registers around (%.2f, %.2f)" {*}$anchor]

# Spare groups from the map, nearest first
set map [open $::env(STATUS_SPARE_MAP)]
gets $map
set group_points [dict create]
set group_cells [dict create]
while {[gets $map line] >= 0} {
  lassign [split $line \t] group instance type master x y orientation tie_net
  dict lappend group_points $group [list $x $y]
  dict lappend group_cells $group [list $instance $type [list $x $y] $tie_net]
}
close $map
set groups {}
dict for {group points} $group_points {
  lappend groups [list $group [distance [centre $points] $anchor]]
}
set groups [lsort -real -index 1 $groups]

# Free cells by type: those of the chosen groups for the logic, any group's
# delays for hold
set free [dict create]
set delay_cells {}
foreach entry $groups {
  set group [lindex $entry 0]
  set chosen [expr {[lsearch -exact -index 0 [lrange $groups 0 [expr {$status_groups - 1}]] $group] >= 0}]
  foreach cell [dict get $group_cells $group] {
    lassign $cell instance type location tie_net
    if {$chosen} {
      dict lappend free $type [list $instance $location $tie_net]
      puts [format "status: group %s at %.2f um, %s" $group [lindex $entry 1] $instance]
    }
    if {$type in {{hold delay} buffer}} {
      lappend delay_cells [list $instance $location $tie_net $type]
    }
  }
}

# Edits
# Gates, ties and their nets are dont_touch in the base; each edit lifts that
# for its own step and sets it again.
set changed [dict create]
set lost [dict create]
set used {}
proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}
proc connect {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  note_net $net
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      dict set kept $touched [$touched isDoNotTouch]
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {touched value} [dict get $kept] {
    $touched setDoNotTouch $value
  }
  $inst setDoNotTouch $inst_kept
}
proc new_net {name} {
  set net [odb::dbNet_create $::block status_$name]
  note_net $net
  dict set ::lost [$net getName] 1
  return $net
}
proc take {types location} {
  foreach type $types {
    set best {}
    foreach cell [expr {[dict exists $::free $type] ? [dict get $::free $type] : {}}] {
      if {$best eq {} || [distance [lindex $cell 1] $location] < [distance [lindex $best 1] $location]} {
        set best $cell
      }
    }
    if {$best ne {}} {
      dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] $best]
      lappend ::used [lindex $best 0]
      return [list [lindex $best 0] $type]
    }
  }
  error "status: no free spare of type [join $types { or }] left"
}

# Existing signals
set signals [dict create]
foreach bit {0 1 2 3 4 5} {
  dict set signals offset_n$bit [register_net offset\[$bit\] QN]
}
dict set signals write_pending_n [register_net write_pending QN]
dict set signals read_pending_n [register_net read_pending QN]
dict set signals error_pending_n [register_net error_pending QN]
dict set signals read_data_old [register_net ahb_hrdata\[0\] D]

# The nets of a port's or a register's buffer tree of one polarity, with the
# distance of each net's nearest load from the anchor
proc tree_nets {net polarity {wanted 1}} {
  set found {}
  if {$polarity == $wanted} {
    set nearest 1e9
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set nearest [expr {min($nearest, [distance [inst_location [$iterm getInst]] $::anchor])}]
      }
    }
    lappend found [list $net $nearest]
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set next [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet] $next $wanted]
      }
    }
  }
  return $found
}
proc nearest_tree_net {net polarity} {
  lindex [lsort -real -index 1 [tree_nets $net $polarity]] 0 0
}
dict set signals hwdata [nearest_tree_net [[$block findBTerm ahb_hwdata\[0\]] getNet] 1]
# the slave's synchronous reset is the reset block's logic_rst_n flop, whose QN is its complement
set reset_flop {}
foreach inst [$block getInsts] {
  if {[string match {u_reset.logic_rst_n$*} [$inst getName]]} {
    set reset_flop $inst
  }
}
dict set signals reset_n [nearest_tree_net [[$reset_flop findITerm QN] getNet] 0]
dict for {name net} $signals {
  puts "status: $name is [$net getName]"
}

# The flag: the chosen groups' scan flop nearest the slave, holding the true
# value of BUS_ERROR, clocked from the leaf of write_pending, a data-phase
# register that feeds it
lassign [take {{scan flop}} $anchor] flag
set flag_location [inst_location [$block findInst $flag]]
dict set signals flag_n [new_net flag_n]
connect $flag QN [dict get $signals flag_n]

# Logic of the next state and the read term, gates in the order of their inputs
set logic {
  {offset_high   nor2     {A offset_n5 B offset_n4}}
  {offset_low_n  nand2    {A offset_n2 B offset_n1}}
  {offset_3      inverter {A offset_n3}}
  {offset_mid_n  nand2    {A offset_n0 B offset_3}}
  {offset_low    nor2     {A offset_low_n B offset_mid_n}}
  {hit_n         nand2    {A offset_high B offset_low}}
  {clear_word    nor2     {A write_pending_n B hit_n}}
  {keep          aoi22    {A1 clear_word A2 hwdata B1 flag_n B2 flag_n}}
  {error         inverter {A error_pending_n}}
  {next          mux      {A1 reset_n A2 error B1 reset_n B2 keep}}
  {read_hit      nor2     {A read_pending_n B hit_n}}
  {read_hit_n    inverter {A read_hit}}
  {read          nor2     {A read_hit_n B flag_n}}
  {read_data     mux      {A1 read_data_old A2 read_data_old B1 reset_n B2 read}}
}
# A NOR2 or NAND2 may be the AOI22 or OAI22 of a group with its inputs paired
set stand_ins {nor2 aoi22 nand2 oai22}
set pairs {A {A1 A2} B {B1 B2}}
set sinks [dict create next [list $flag_location] read_data [list [inst_location [register ahb_hrdata\[0\]]]]]
set gate_of [dict create]
foreach gate $logic {
  lassign $gate name type inputs
  set points [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
  foreach {pin signal} $inputs {
    lappend points [driver_location [dict get $signals $signal]]
  }
  set types [list $type]
  if {[dict exists $stand_ins $type]} {
    lappend types [dict get $stand_ins $type]
  }
  lassign [take $types [centre $points]] instance taken
  dict set signals $name [new_net $name]
  foreach {pin signal} $inputs {
    set pins [expr {$taken ne $type ? [dict get $pairs $pin] : [list $pin]}]
    foreach cell_pin $pins {
      connect $instance $cell_pin [dict get $signals $signal]
    }
  }
  connect $instance Y [dict get $signals $name]
  dict set gate_of $name $instance
  puts "status: $name on $instance ($taken)"
}

# The flag's pins, and its place in a scan chain of the top's own registers,
# ahead of the nearest register on its own clock leaf, so that the stitch
# sees no skew
set leaf [register_net write_pending CLK]
set next_in_chain {}
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[$iterm isOutputSignal] || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R" || [string match spare_* $name]} {
    continue
  }
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in eq "NULL" || [string match spare_* [$scan_in getName]]} {
    continue
  }
  if {$next_in_chain eq {} || [distance [inst_location $inst] $flag_location] < [distance [inst_location $next_in_chain] $flag_location]} {
    set next_in_chain $inst
  }
}
if {$next_in_chain eq {}} {
  error "status: no register on a scan chain is clocked from [$leaf getName]"
}
set scan_in [[$next_in_chain findITerm SI] getNet]
set scan_enable [[$next_in_chain findITerm SE] getNet]
connect $flag CLK $leaf
connect $flag D [dict get $signals next]
connect $flag SE $scan_enable
connect $flag SI $scan_in
connect [$next_in_chain getName] SI [dict get $signals flag_n]
connect [[register ahb_hrdata\[0\]] getName] D [dict get $signals read_data]
puts "status: flag $flag on [$leaf getName], scan in [$scan_in getName], ahead of [$next_in_chain getName]"

# Version byte: each bit that differs from the base moves to its partner tie
set version $status_version
foreach bit {0 1 2 3 4 5 6 7} {
  set cell [$block findInst "u_ahb.u_version.gen_bit\[$bit\].gen_tie.u_cell"]
  set partner [$block findInst version_partner_$bit]
  set value [string match TIEHI* [[$cell getMaster] getName]]
  if {$value == (($version >> $bit) & 1)} {
    continue
  }
  if {[string match TIEHI* [[$partner getMaster] getName]] == $value} {
    error "status: version_partner_$bit has the polarity of its bit's cell"
  }
  set cell_pin [expr {$value ? "H" : "L"}]
  set partner_pin [expr {$value ? "L" : "H"}]
  set net [[$cell findITerm $cell_pin] getNet]
  connect [$cell getName] $cell_pin NULL
  connect [$partner getName] $partner_pin $net
  puts "status: version bit $bit from [$partner getName] on [$net getName]"
}

# Hold on the new ends
# Each end under its margin at either corner gets a hold delay at a time,
# the nearest free one of any group, ahead of the pin that the report names.
proc hold_slack {pin {from {}}} {
  set options [list -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$from ne {}} {
    lappend options -from $from
  }
  set ends [find_timing_paths {*}$options]
  if {![llength $ends]} {
    error "status: no hold path to $pin"
  }
  expr {1e12 * [[lindex $ends 0] slack]}
}
proc setup_slack {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "status: no setup path to $pin"
  }
  expr {1e12 * [[lindex $ends 0] slack]}
}
set delays_used 0
proc add_delay {inst_name pin} {
  set location [inst_location [$::block findInst $inst_name]]
  set best {}
  foreach cell $::delay_cells {
    lassign $cell instance place tie_net type
    if {$instance in $::used} {
      continue
    }
    set rank [expr {[distance $place $location] + ($type eq "buffer" ? 1e6 : 0)}]
    if {$best eq {} || $rank < [lindex $best 1]} {
      set best [list $instance $rank]
    }
  }
  set delay [lindex $best 0]
  lappend ::used $delay
  incr ::delays_used
  set net [[[$::block findInst $inst_name] findITerm $pin] getNet]
  set delayed [new_net delay_$::delays_used]
  connect $delay A $net
  connect $delay Y $delayed
  connect $inst_name $pin $delayed
  puts "status: $delay ahead of $inst_name/$pin"
}
set hwdata_port [get_ports ahb_hwdata\[0\]]
set ends [list \
  [list "$flag/D" $hwdata_port [dict get $gate_of keep] A2 $status_input_hold] \
  [list "$flag/D" {} $flag D $status_hold] \
  [list "$flag/SI" {} $flag SI $status_hold] \
  [list "[$next_in_chain getName]/SI" {} [$next_in_chain getName] SI $status_hold] \
  [list "[[register ahb_hrdata\[0\]] getName]/D" {} [[register ahb_hrdata\[0\]] getName] D $status_hold]]
set report [open $::env(REPORTS_DIR)/8_status_edit.txt w]
foreach end $ends {
  lassign $end pin from inst_name fix_pin margin
  set before [hold_slack [get_pins $pin] $from]
  for {set count 0} {[hold_slack [get_pins $pin] $from] < $margin && $count < $status_delays_per_end} {incr count} {
    add_delay $inst_name $fix_pin
  }
  set after [hold_slack [get_pins $pin] $from]
  set label [expr {$from ne {} ? "$pin from [get_full_name $from]" : $pin}]
  puts $report [format "hold %s: %.1f ps, %d delays, %.1f ps (margin %s ps)" $label $before $count $after $margin]
  if {$after < $margin} {
    error "status: hold at $label is $after ps after $count delays"
  }
}
foreach pin [list "$flag/D" "[[register ahb_hrdata\[0\]] getName]/D"] {
  puts $report [format "setup %s: %.1f ps" $pin [setup_slack [get_pins $pin]]]
}
foreach scene [sta::scenes] {
  puts $report [format "worst %s: setup %.1f ps, hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $report "flag $flag"
puts $report "clock [$leaf getName]"
puts $report "scan_in [$scan_in getName]"
puts $report "ahead_of [$next_in_chain getName]"
dict for {name net} $signals {
  puts $report "net $name [$net getName]"
}
dict for {name instance} $gate_of {
  puts $report "gate $name $instance"
}
close $report

# The top's part of each scan chain, traced back from its scan-out port, in
# the stitcher's words for the scan shift check
foreach chain {0 1 2 3} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      incr inversions [string match INV* $master]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  puts "scan: top chain $chain holds $flops flops"
  puts "scan: top chain $chain inverts $inversions times, from [$inst getName]"
}

# A changed net that lost a pin loses its wires, since they land on that
# pin. One that only gained pins keeps them, and the router adds the new
# branches; every other net keeps its own.
set names [lsort [dict keys $changed]]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [dict exists $lost $name]} {
    odb::dbWire_destroy $wire
  }
}
set out [open $::env(TOP_RESULTS)/8_status_changed_nets.txt w]
puts $out [join $names \n]
close $out
set out [open $::env(TOP_RESULTS)/8_status_used_spares.txt w]
puts $out [join [lsort $used] \n]
close $out
puts "status: [llength $used] spare cells used, [llength $names] nets changed"
write_def $::env(TOP_RESULTS)/8_status_edit.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(TOP_RESULTS)/8_status_edit.v
