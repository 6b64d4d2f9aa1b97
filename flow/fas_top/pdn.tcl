# Top power grid, M1 to M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name top -starts_with POWER -pins M9

# Rails and the mesh for the top's own cells
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width [lindex $strap_m5 0] -pitch [lindex $strap_m5 1] -offset 2.7
add_pdn_stripe -grid top -layer M6 -width [lindex $strap_m6 0] -pitch [lindex $strap_m6 1] -offset 2.7
add_pdn_stripe -grid top -layer M7 -width [lindex $strap_m7 0] -pitch [lindex $strap_m7 1] -offset 3.0

# Straps over the partitions' middles
# The drop analysis takes the current of each partition supply pin at the pin's middle, which
# is the partition's middle in x. The nearest M7 straps of a net lay up to 4.8 um from there
# along the thin M6 pins, which made most of the first routed top's 2.9% and 3.0%. A pair of
# straps, VSS west and VDD east, now runs over the middle of every partition.
set core_left [microns [[$block getCoreArea] xMin]]
set middles {}
foreach name [concat $slices $sched] {
  set box [[$block findInst $name] getBBox]
  lappend middles [format %.3f [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]]
}
foreach middle [lsort -unique -real $middles] {
  foreach net {VSS VDD} side {-1 1} {
    set offset [expr {$middle + $side * ([lindex $strap_m7 0] / 2 + 0.1) - $core_left}]
    add_pdn_stripe -grid top -layer M7 -nets $net -width [lindex $strap_m7 0] -offset $offset \
      -pitch $die_width -number_of_straps 1
  }
}

# M8 mesh
# The partitions feed the M7 straps that cross them, and M7 is thin. With M8 only in the bump
# bundles, 50 um apart for each net, a slice's current ran up to 25 um along M7 and the top's own
# drop read 4.6%. M8 straps every 12.5 um carry it to the bundles of M9 instead.
add_pdn_stripe -grid top -layer M8 -width [lindex $strap_m8 0] -pitch [lindex $strap_m8 1] \
  -spacing [expr {[lindex $strap_m8 1] / 2 - [lindex $strap_m8 0]}] -offset 3.0

# Bump patches
# M9 straps may be at most 2 um wide, so each 16 um patch is a bundle of four 1.6 um straps on a
# 4.8 um step. pdngen silently drops a strap that lies closer than about 2.4 um to the one before
# it, which rules out a denser bundle. A net's bundles repeat every bump pitch, VSS half a pitch
# after VDD, and they cross the M8 straps of their net.
set bundle_straps 4
set bundle_width 1.6
set bundle_step [expr {($bump_patch - $bundle_width) / ($bundle_straps - 1)}]
set first_centre [expr {$bump_pitch / 2}]
foreach net {VDD VSS} shift [list 0 [expr {$bump_pitch / 2}]] {
  set centre [expr {$first_centre + $shift}]
  set count [expr {int(floor(($die_width - $centre - $bump_patch / 2) / $bump_pitch)) + 1}]
  for {set strap 0} {$strap < $bundle_straps} {incr strap} {
    set offset [expr {$centre - ($bump_patch - $bundle_width) / 2 + $strap * $bundle_step}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $bundle_width -pitch $bump_pitch \
      -offset $offset -number_of_straps $count
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 supply pins join the M7 straps that cross them. The top's lower straps stop a halo
# short of them, since strap ends 45 nm from a partition's edge left the router shorts at its pins.
define_pdn_grid -macro -cells {fas_slice fas_sched} -name partitions -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
