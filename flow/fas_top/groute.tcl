# fas_top global routing, then setup and hold repair on the global routes

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
open_top $::env(TOP_RESULTS)/3_cts.odb
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/4_congestion_first.rpt
estimate_parasitics -global_routing
report_corners 4_1_groute

# Repair on the routes
# Scan enable is held at 0 in mode func, so repair would leave its nets alone. They switch in
# mode shift, so the case is lifted while the nets are repaired.
global_route -start_incremental
set_opt_config -keep_port_buffers 1
unset_case_analysis [get_ports scan_en]
# Electrical repair on the routes
# Unasked, repair buffers every net into or over a partition for sharper edges: 24,531 buffers in
# one run, where one net was over its limit. So the buffer that drives a pin over its limit is
# sized up first, any other driver gets a strong buffer behind it, and the full repair runs only
# if a miss is left after that.
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set drivers {}
foreach pin [limit_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $pin
  }
}
dict for {name pin} $drivers {
  set driver [get_pins $name]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} continue
  if {[get_property $cell is_buffer]} {
    puts "Limit miss at $pin: [get_full_name $cell] from $master to BUFx12f_ASAP7_75t_$vt"
    replace_cell $cell BUFx12f_ASAP7_75t_$vt
  } else {
    set net [get_nets -of_objects $driver]
    puts "Limit miss at $pin: BUFx12f_ASAP7_75t_$vt after [get_full_name $cell] ($master) on [get_full_name $net]"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -net $net -buffer_name limit_buffer
  }
}
estimate_parasitics -global_routing
set violators [limit_violators]
if {[llength $violators]} {
  puts "Limit misses left after sizing: $violators"
  repair_design
}
set_case_analysis 0 [get_ports scan_en]
finish_groute 0 $hold_margin
