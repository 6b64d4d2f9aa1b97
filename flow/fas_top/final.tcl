# fas_top fill, final DEF and netlist, extraction and timing at SS and FF

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]
open_top $::env(TOP_RESULTS)/5_route.odb
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement

# Nets named like a port
# Stitching leaves the scheduler's scan outputs on nets named scan_out[N], while the ports of that
# name hang on other nets. A netlist writer renames such a net and the SPEF does not, so they are
# given names of their own before either is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[regsub -all {[^A-Za-z0-9]+} $name _]net"
    puts "Net $name renamed to [$net getName]"
  }
}

write_final [concat $tap_cell $fill_cells] $platform_dir/rcx_patterns.rules
