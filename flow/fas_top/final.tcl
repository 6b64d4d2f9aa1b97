# fas_top fill, final DEF and netlist, extraction and timing at SS and FF

source [file join [file dirname [info script]] corners.tcl]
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

write_db $::env(TOP_RESULTS)/6_final.odb
write_def $::env(TOP_RESULTS)/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(TOP_RESULTS)/6_final.v

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/6_final.spef
read_spef $::env(TOP_RESULTS)/6_final.spef

report_stage 6_final
report_corners 6_final

# Insertion and skew without the on-chip variation derates, as the clock budget counts them
unset_timing_derate
foreach scene {ss ff} {
  report_clock_latency -scenes $scene -digits 1 > $::env(REPORTS_DIR)/6_final_latency_nominal_$scene.txt
}
