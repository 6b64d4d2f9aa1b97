# fas_top by its abstract and timing view, in a wrapper with a register on every port

set out $::env(HANDOFF_OUT)

read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design fas_top_wrapper
read_sdc $::env(HANDOFF_SDC)

# Block inputs end at the view's checks, block outputs at the capture registers
set block_inputs {}
foreach pin [get_pins u_block/*] {
  if {[get_property $pin direction] eq "input"} {
    lappend block_inputs $pin
  }
}
foreach side {max min} {
  report_checks -to $block_inputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -format full -digits 4 > $out/inputs_$side.rpt
  report_checks -to [get_pins capture_*/D] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -format full -digits 4 > $out/outputs_$side.rpt
}
