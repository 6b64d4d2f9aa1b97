signoff-09: release run of 2.1
==============================

Release 2.1 is commit d02235b, the commit that holds the record of
signoff-08 and the documents at 2.1. It was cloned into a folder beside the
project's checkout, with an empty build folder, and one command ran from
start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release

It built every level of 2.1 from synthesis to GDS in 5 minutes (00:11 to
00:16), signed off the three levels and ran every one of our own scripts,
and ended at 00:58, 47 minutes in all; the top's deck check took 27 of
them. CI (``.ci/run`` with an empty ``HOME``) passed on the same commit
beside it, in 20 minutes: ``test: 22 passed, 0 failed``.

Verdicts
--------

::

    SIGNOFF PASS fas_slice-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-spare: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at every level (19, 19 and 20 figures within
2% of ``runs/signoff.csv``), and ``frozen``, ``goals`` and ``levels`` at the
top. Every one of our own scripts passed::

    signoff-fas_slice_spare pass
    signoff-fas_sched_spare pass
    signoff-fas_top_spare pass
    scan-shift-routed pass
    reset-sim pass
    flat-timing pass
    flat-clock pass
    latency-window pass
    handoff-check pass
    spares-routed pass
    targets pass
    clock-report pass

The layouts came out byte for byte as those of spare-01, which signoff-08
signed off::

    same fas_slice_spare/6_final.def
    same fas_slice_spare/6_final.spef
    same fas_slice_spare/6_final.gds
    same fas_sched_spare/6_final.def
    same fas_sched_spare/6_final.spef
    same fas_sched_spare/6_final.gds
    same fas_top_spare/7_eco.def
    same fas_top_spare/7_eco.spef
    same fas_top_spare/7_eco.gds
    same fas_top_spare/7_eco.v
