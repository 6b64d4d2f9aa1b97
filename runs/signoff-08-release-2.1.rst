signoff-08: record of release 2.1
=================================

Commit 99a6dd8 was cloned into a folder beside the project's checkout, where
run spare-01 had built its layouts, and one command ran from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

With ``VERSION`` at 2.1 it found every level built (the layouts of
spare-01), ran sign-off of ``fas_slice-spare``, ``fas_sched-spare`` and
``fas_top-spare`` and every one of our own scripts, and wrote each level's
figures to ``runs/signoff.csv``. It took 48 minutes (23:02 to 23:50), the
top's deck check 31 of them.

Verdicts
--------

::

    SIGNOFF PASS fas_slice-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_sched-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed at every level, the locked limits of the slice, the narrow
scheduler and the top included. ``goals`` passed at the top with the die of
2.0, 114,040.2 um2, under its goal of 114,041 um2, and at the scheduler with
6,837.7 um2 under 6,850 um2. ``frozen`` passed at the top against its own
routed layout before the hold ECO, with the spares placed. ``equiv``,
``rtl`` and ``gatesim`` passed at every level with the spare flops in the
final netlists. ``drc`` passed at every level (the top's 234 windows in
1,876 s). Mutants: the slice caught 30 of 30 and 20 of 20, the scheduler 27
of 30 and 20 of 20, and the top 29 of 30 and 17 of 20, as in 2.0. Line and
branch coverage stayed at 100%.

Figures
-------

================  ===========  ===========  ==========  ==========  ============
Level             Setup, SS    Hold, FF     Power, TT   Die, um2    Wirelength
================  ===========  ===========  ==========  ==========  ============
fas_slice-spare   +0.056 ns    +0.013 ns    35.3 mW     16,737      226,987 um
fas_sched-spare   +0.035 ns    +0.015 ns    40.0 mW     6,837.7     109,968 um
fas_top-spare     +0.080 ns    +0.017 ns    198.0 mW    114,040     734,088 um
================  ===========  ===========  ==========  ==========  ============

Against 2.0 (signoff-06): the slice +0.058 and +0.013 ns, the scheduler
+0.039 and +0.016 ns, the top +0.089 and +0.009 ns, 197.9 mW and 717,142
um. The top's wire grew 2.4% with the spare groups' tie nets and the routes
round them, and its setup lost 9 ps. IR drop: slice 0.303%, scheduler
0.472%, top 1.944%, 2.402% for the worst rail of both levels added (2.406%
in 2.0).

Our own scripts
---------------

::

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

The design targets (with and without the spares), from ``make targets``::

    fas_slice   hold buffer area      5.61%, without spares 5.68%   SLVT cells 1.99%, without spares 2.02%
    fas_sched   hold buffer area      5.83%, without spares 5.89%   SLVT cells 6.52%, without spares 6.61%
    fas_top     hold buffer area      7.80%, without spares 8.10%   SLVT cells 0%
    channels 3.00 to 9.71 um

Flat timing is run flat-06, the hand-off check handoff-05, and the spare and
version checks on the routed layouts are in spare-01.
