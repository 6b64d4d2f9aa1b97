signoff-07: release build of 2.0
================================

Release 2.0 is commit 0dd275b, which holds the record of signoff-06. It was
cloned into a folder beside the project's checkout, with an empty build
folder, and one command ran from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release

It started at 18:47 and ended at 19:37, 50 minutes in all: every level to
GDS in 6 minutes, the slice and the narrow scheduler signed off side by side
by 19:05, ``fas_top-narrow`` by 19:37 (its deck check 30 minutes), and our
own scripts beside them.

Verdicts
--------

::

    SIGNOFF PASS fas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-narrow: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at every level (19, 19 and 20 items against
the figures of signoff-06), ``goals`` and ``frozen`` at the top, and
``drc`` at every level. Every one of our own scripts passed::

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

Layouts
-------

The DEF, SPEF and GDS files of the slice, the narrow scheduler and the
narrow top came out byte for byte as in signoff-06, so every figure of
signoff-06, flat-05 and handoff-04 holds for the release.
