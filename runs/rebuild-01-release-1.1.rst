rebuild-01: release 1.1 built again after the narrow outline's changes
======================================================================

The flow changes of release 2.0 touch files that release 1.1 also reads
(the top's settings, the make includes and the Makefile). Release 1.1 was
therefore built again from a clean clone of commit 8befa07, beside the
checkout, with an empty build folder::

    make layout RELEASE=1.1 THREADS=8 SIGNOFF_THREADS=4

It took 10 minutes and rebuilt every level: the slice, the scheduler, the
1.0 top with its hold ECO, and the counters ECO on it. The layouts were
compared with those of the release run signoff-05 by their SHA-256 sums::

    fas_slice/6_final.def: OK
    fas_slice/6_final.spef: OK
    fas_sched/6_final.def: OK
    fas_sched/6_final.spef: OK
    fas_top/7_eco.def: OK
    fas_top/7_eco.spef: OK
    fas_top_counters/8_counters.def: OK
    fas_top_counters/8_counters.spef: OK
    fas_slice/6_final.gds: OK
    fas_sched/6_final.gds: OK
    fas_top/7_eco.gds: OK
    fas_top_counters/8_counters.gds: OK

Every DEF, SPEF and GDS of release 1.1 came out byte for byte as in
signoff-05. The same build was made again, the same way, from commit
e8e2a29, after the top's pin script, floorplan and clock trunk had taken the
narrow top's options, and gave the same twelve files byte for byte, in 10
minutes. No later commit of release 2.0 changes a file that the 1.1 layout
reads. The sign-off command was not run on these builds, since their layouts
are those that signoff-05 signed off.
