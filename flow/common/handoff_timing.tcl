# Port slacks of the routed top at one corner and mode, with one constraint file

set out $::env(HANDOFF_OUT)
file mkdir $out

# Design as for the top's views
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Worst slack at every port except the clock, setup and hold
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports {*}[get_ports -quiet [get_full_name $source]]
  }
}
set file [open $out/ports.tsv w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  if {$port in $clock_ports} continue
  puts $file [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $file

# Worst path to every output, for the reconvergence credit of each
foreach side {max min} {
  report_checks -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 4 > $out/outputs_$side.rpt
}

# Reference of the sign-off helper, where the constraints call it
# The helper's own report_arrival figures differ from the arrivals that the
# paths use by some 7 ps, so the reference's arrivals are read off an input's
# path, early and late.
if {[info exists ::outside]} {
  set file [open $out/reference.txt w]
  puts $file "clock [get_full_name [get_clocks [lindex $::outside 1]]]"
  set reference [lsearch -exact $::outside -reference_pin]
  if {$reference >= 0} {
    set pin [lindex $::outside [expr {$reference + 1}]]
    puts $file "reference_pin [get_full_name $pin]"
    puts $file "helper_mean [mean_clock_arrival [lindex $::outside 1]]"
  }
  close $file
  foreach port [get_ports -quiet [all_inputs]] {
    if {$port in $clock_ports} continue
    if {[get_property $port slack_max] ne "INF" && [get_property $port slack_min] ne "INF"} {
      foreach side {max min} {
        report_checks -from $port -path_delay $side -format full_clock_expanded -digits 4 > $out/reference_$side.rpt
      }
      break
    }
  }
}
