rebuild-02: release 2.0 built again after the changes of 2.1
=============================================================

The flow changes of release 2.1 touch files that release 2.0 also reads:
the global placement and the top's placement, global routing and clock
trunk scripts, the make includes of the tools and the Makefile. Each change
for 2.1 is taken only where a 2.1 setting asks for it. Release 2.0 was
therefore built again from a clean clone of commit c7fea68, beside the
checkout, with an empty build folder::

    make layout RELEASE=2.0 THREADS=8 SIGNOFF_THREADS=8

The layouts were compared with those of the release run signoff-07, which
are signoff-06's byte for byte::

    same fas_slice/6_final.def
    same fas_slice/6_final.spef
    same fas_slice/6_final.gds
    same fas_sched_narrow/6_final.def
    same fas_sched_narrow/6_final.spef
    same fas_sched_narrow/6_final.gds
    same fas_top_narrow/7_eco.def
    same fas_top_narrow/7_eco.spef
    same fas_top_narrow/7_eco.gds

The netlists ``fas_slice/6_final.v`` and ``fas_top_narrow/7_eco.v`` came out
the same as well. The clone was then brought to commit f14b758, after the
clock trunk had taken the 2.1 top's calibrated balance as an option, and
built the same way: only the top's clock tree stage ran again, its result
was the same, and the nine files above and ``7_eco.v`` stayed byte for byte
those of signoff-07.

Release 2.0 signed off again
----------------------------

On that build, release 2.0 was signed off as released::

    make signoff RELEASE=2.0 THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

In 60 minutes (22:49 to 23:49), beside the record run of 2.1, it gave::

    SIGNOFF PASS fas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-narrow: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at every level, the latter against 2.0's
figures in ``runs/signoff.csv``. Every one of our own scripts passed::

    signoff-fas_slice pass
    signoff-fas_sched_narrow pass
    signoff-fas_top_narrow pass
    scan-shift-routed pass
    reset-sim pass
    flat-timing pass
    flat-clock pass
    latency-window pass
    handoff-check pass
    targets pass
    clock-report pass

Release 1.1
-----------

A clean clone of f14b758 built release 1.1 the same way
(``make layout RELEASE=1.1 THREADS=8 SIGNOFF_THREADS=8``, 5 minutes), which
also builds the 1.0 top that its counters ECO starts from. The twelve DEF,
SPEF and GDS files of the slice, the scheduler, the 1.0 top after its hold
ECO and the counters ECO all matched the SHA-256 sums of the release run
signoff-05. Release 1.1 and 1.0 were not signed off again here.
