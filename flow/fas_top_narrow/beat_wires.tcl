# Beat wires of the slices beside the scheduler, on the global routes of a top stage
# The scheduler blocks every layer that runs east and west, so a beat pin that faces it is
# routed round its north or south end. Each wire's global route is measured against the
# half perimeter of its pins' box.

read_db $::env(STUDY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fas_sched"} {
    set sched_box [$inst getBBox]
  }
}
set band_low [microns [$sched_box yMin]]
set band_high [microns [$sched_box yMax]]

set out [open $::env(STUDY_OUT) w]
puts $out [format "scheduler band y %.1f to %.1f um" $band_low $band_high]
foreach slice {u_slice1 u_slice2} {
  set nets {}
  set facing {}
  foreach iterm [[$block findInst $slice] getITerms] {
    if {![string match beat_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend nets [$net getName]
    set y [microns [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
    if {$y > $band_low && $y < $band_high} {
      lappend facing [$net getName]
    }
  }

  set file [file join [file dirname $::env(STUDY_OUT)] ${slice}_beat_lengths.txt]
  report_wire_length -net $nets -global_route -file $file
  set routed [dict create]
  set lengths [open $file]
  foreach line [split [read $lengths] "\n"] {
    if {[regexp {^grt: (\S+) ([0-9.]+)} $line -> name length]} {
      dict set routed $name $length
    }
  }
  close $lengths

  foreach group {all facing} names [list $nets $facing] {
    set total 0.0
    set worst 0.0
    set worst_net ""
    foreach name $names {
      set net [$block findNet $name]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set half_perimeter [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set detour [expr {[dict get $routed $name] - $half_perimeter}]
      set total [expr {$total + $detour}]
      if {$detour > $worst} {
        set worst $detour
        set worst_net $name
      }
    }
    set count [llength $names]
    puts $out [format "%s %-6s beat wires %3d, detour over the pins' box mean %.1f um, worst %.1f um (%s)" \
      $slice $group $count [expr {$count ? $total / $count : 0}] $worst $worst_net]
  }
}
close $out
