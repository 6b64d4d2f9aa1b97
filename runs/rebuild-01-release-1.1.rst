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

Release 1.1 signed off again
----------------------------

On that build, brought to commit 754b56b (which changes no file that the 1.1
layout reads, so nothing was laid out again), release 1.1 was signed off as
released::

    make signoff RELEASE=1.1 THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release

In 45 minutes it gave::

    SIGNOFF PASS fas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-counters: 31 passed; not applicable: antenna, rebuilt, faults

with ``lock`` and ``record`` passing at every level against 1.1's figures,
``frozen`` 8 of 8 items against the 1.0 top, and every one of our own
scripts passing on 1.1, the equivalence of the counters ECO included.
Release 1.0 was not signed off again in this work.
