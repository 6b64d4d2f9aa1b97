# fas_top placement

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(TOP_RESULTS)/1_floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port keeps a buffer of its own, which sign-off asks for
set_opt_config -keep_port_buffers 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Version cells and their nets are kept from the timing-driven placer and repair
if {[info exists spare_version_cells]} {
  foreach inst [$block getInsts] {
    if {[string match $spare_version_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# Registers that drive a port, through buffers and inverters
proc registers_behind {port} {
  set found {}
  set nets [list [get_nets -of_objects $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_sequential]} {
        lappend found [get_full_name $cell]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          lappend nets [get_nets -of_objects $input]
        }
      }
    }
  }
  return $found
}

# Registers within a few cells after an input port
proc registers_after {port depth} {
  set found {}
  set nets [list [get_nets -of_objects $port]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_macro]} continue
        if {[get_property $cell is_sequential]} {
          lappend found [get_full_name $cell]
        } else {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

# Crossbar output flops and credit intake beside their pins
# Each plane gets a region in its own band of the east edge, where its plane and credit pins lie.
set band [expr {[$die dy] / 8}]
set region_left [expr {[$die xMax] - round($crossbar_band_width * $dbu)}]
for {set plane 0} {$plane < 8} {incr plane} {
  set found {}
  foreach port [get_ports "plane${plane}_* credit${plane}_ready"] {
    lappend found {*}[registers_behind $port]
  }
  foreach port [get_ports "credit${plane}_valid credit${plane}_dest* credit${plane}_limit*"] {
    lappend found {*}[registers_after $port 3]
  }

  # A register shared by several planes stays with the first
  set members {}
  foreach name [lsort -unique $found] {
    if {![info exists grouped($name)]} {
      set grouped($name) $plane
      lappend members $name
    }
  }

  set region [odb::dbRegion_create $block plane${plane}_outputs]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $region_left [expr {round($plane * $band)}] [$die xMax] [expr {round(($plane + 1) * $band)}]
  set group [odb::dbGroup_create $region plane${plane}_outputs]
  foreach name $members {
    $group addInst [$block findInst $name]
  }
  puts "Region plane${plane}_outputs holds [llength $members] registers"
}

# Global placement, scan stitching by location, and timing-driven placement with the chains
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density

# Port buffers and electrical repair
# Scan enable is held at 0 in mode func, and repair leaves the nets of a constant alone. They
# switch in mode shift, so the case is lifted while the nets are repaired. Routes run longer than
# the placement's estimate, so repair keeps a fifth of each slew limit in hand.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# Spare cells and version cells, for a top that has them. They follow the
# repair, so that the grid also covers the repeaters on the long wires.
if {[info exists spare_pitch]} {
  source [file join [file dirname [info script]] .. common spares.tcl]
}
detailed_placement

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/2_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $reports/2_place_endpoints.rpt
report_failing_paths -format tsv -slack_max 50 -file $reports/2_place_paths.tsv

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $reports/2_place_summary.txt w]
puts $summary [format "worst_slack_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "wns_ns %.3f" [expr {min(0, [sta::worst_slack -max]) / 1000.0}]]
puts $summary [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary "top_cells $cells"
puts $summary [format "top_cell_area_um2 %.1f" $area]
close $summary

write_db $::env(TOP_RESULTS)/2_place.odb
write_def $::env(TOP_RESULTS)/2_place.def

# A placement more than 5% of the period short stops the flow here, with its reports written
set period [get_property [lindex [all_clocks] 0] period]
if {[sta::worst_slack -max] < -0.05 * $period} {
  puts [format "Placement misses the clock by %.1f ps, over 5%% of %.1f ps" [expr {-[sta::worst_slack -max]}] $period]
  exit 1
}
