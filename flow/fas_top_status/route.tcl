# fas_top release 2.2: routing of the changed nets alone
#
# The router moves sound wires to make way for new ones, whatever their wire
# type, so this session reads the patched DEF, turns every other routed net
# into a special net that keeps its own shapes, and routes only the nets that
# the ECO changed. Their wiring is then spliced into the patched DEF. Routing
# keeps off M1, which the change must leave as it is.

source [file join [file dirname [info script]] .. fas_top settings.tcl]
read_lef $::env(TOP_TECH_LEF)
foreach lef [concat $::env(TOP_CELL_LEFS) $::env(TOP_SLICE_LEF) $::env(TOP_SCHED_LEF)] {
  read_lef $lef
}
read_def $::env(STATUS_EDIT_DEF)
set block [ord::get_db_block]
set_thread_count $thread_count

set file [open $::env(STATUS_CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Held nets
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, [dict size $changed] to route"

# Changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $::env(TOP_RESULTS)/reports/8_status_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(TOP_RESULTS)/reports/8_status_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_def $::env(STATUS_ROUTED_DEF)
