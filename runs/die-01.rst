die-01: the top's own utilization
=================================

The routed top of fas_top-08 (the layouts at commit ecf7a6a) was measured in
an OpenROAD session on ``build/fas_top/6_final.def`` with the kit's LEF and
the partitions' LEF. The top's own cells are every cell that is not a
partition, with taps, decap and fill counted apart. Their area is set
against the die less the partitions and a halo of 0.54 um around each, the
halo that the floorplan keeps clear of taps and lower straps::

    FLOW_HOME=/opt/orfs/flow openroad -threads 4 -no_init -exit die.tcl

with ``die.tcl`` as follows, run from the repository::

    set kit $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $kit/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef build/fas_slice/views/fas_slice.lef
    read_lef build/fas_sched/views/fas_sched.lef
    read_def build/fas_top/6_final.def
    set block [ord::get_db_block]
    proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
    proc size {box} { list [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]] }

    # Partitions with a halo of 0.54 um, then the top's cells by kind and by band of x
    set blocks 0.0
    set halos 0.0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      lassign [size [$inst getBBox]] w h
      set blocks [expr {$blocks + $w * $h}]
      set halos [expr {$halos + ($w + 1.08) * ($h + 1.08) - $w * $h}]
      set east([$inst getName]) [um [[$inst getBBox] xMax]]
    }
    set area [dict create logic 0 taps 0 decap 0 fill 0 west 0 middle 0 east 0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      lassign [size [$inst getBBox]] w h
      switch -glob [[$inst getMaster] getName] { TAPCELL* {set kind taps} FILLER* {set kind fill} DECAP* {set kind decap} default {set kind logic} }
      dict set area $kind [expr {[dict get $area $kind] + $w * $h}]
      if {$kind eq "logic"} {
        set x [um [[$inst getBBox] xMin]]
        set band [expr {$x >= $east(u_sched) ? "east" : ($x >= $east(u_slice0) ? "middle" : "west")}]
        dict set area $band [expr {[dict get $area $band] + $w * $h}]
      }
    }
    lassign [size [$block getDieArea]] w h
    set region [expr {$w * $h - $blocks - $halos}]
    puts [format "die %.1f um2, partitions %.1f um2, halos %.1f um2, top's region %.1f um2" [expr {$w * $h}] $blocks $halos $region]
    dict for {kind value} $area { puts [format "%-7s %9.1f um2  %5.2f%%" $kind $value [expr {100 * $value / $region}]] }
    puts [format "slice column east edge %.3f um, scheduler east edge %.3f um" $east(u_slice0) $east(u_sched)]

It printed::

    die 135272.9 um2, partitions 73712.6 um2, halos 1374.8 um2, top's region 60185.4 um2
    logic      4000.4 um2   6.65%
    taps        292.9 um2   0.49%
    decap     53609.4 um2  89.07%
    fill        468.6 um2   0.78%
    west        256.8 um2   0.43%
    middle      753.3 um2   1.25%
    east       2990.3 um2   4.97%
    slice column east edge 192.078 um, scheduler east edge 280.230 um

The logic area and count agree with sign-off's placement figures
(``cell_area_um2`` 4000.37, ``placed_cells`` 31,224, signoff-01).

======================================================  ================================
Figure                                                  fas_top-08
======================================================  ================================
top's region (die less partitions and halos)            60,185 um²
top's own cells, without taps, decap and fill           4,000 um², 6.6%
with taps                                               4,293 um², 7.1%
decap                                                   53,609 um², 89.1%
crossbar column, east of the scheduler (73.1 um wide)   2,990 um², 10.7% of 27,984 um²
band of the scheduler, 192.1 to 280.2 um                753 um², 2.8% of 26,807 um²
west of the slices' east edge                           257 um²
======================================================  ================================

The band of the scheduler is 88.15 um by 382.86 um less the scheduler and its
halo (6,764 and 179 um²). The estimate of a denser outline in the
specification's floorplan section (Die cost) is worked out from these
figures and the partitions' outlines, and was not laid out.
