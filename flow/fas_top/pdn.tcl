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

# Bump patches
# M8 and M9 straps may be at most 2 um wide, so each 16 um patch is a bundle of four 1.6 um
# straps on a 4.8 um step. pdngen silently drops a strap that lies closer than about 2.4 um to
# the one before it, which rules out a denser bundle. A net's bundles repeat every bump pitch,
# VSS half a pitch after VDD, and the crossings of like bundles carry the vias of a patch.
set bundle_straps 4
set bundle_width 1.6
set bundle_step [expr {($bump_patch - $bundle_width) / ($bundle_straps - 1)}]
set first_centre [expr {$bump_pitch / 2}]
foreach layer {M8 M9} extent [list $die_height $die_width] {
  foreach net {VDD VSS} shift [list 0 [expr {$bump_pitch / 2}]] {
    set centre [expr {$first_centre + $shift}]
    set count [expr {int(floor(($extent - $centre - $bump_patch / 2) / $bump_pitch)) + 1}]
    for {set strap 0} {$strap < $bundle_straps} {incr strap} {
      set offset [expr {$centre - ($bump_patch - $bundle_width) / 2 + $strap * $bundle_step}]
      add_pdn_stripe -grid top -layer $layer -nets $net -width $bundle_width -pitch $bump_pitch \
        -offset $offset -number_of_straps $count
    }
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 supply pins join the M7 straps that cross them.
define_pdn_grid -macro -cells {fas_slice fas_sched} -name partitions -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
