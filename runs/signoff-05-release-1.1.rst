signoff-05: the release build of 1.1
====================================

Commit bea8757, which holds signoff-04's record, was cloned into a new
folder beside the project's checkout, with an empty build folder, and one
command ran from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release

``--release`` applies the release bars: every check runs, an open item
fails, and each level's figures are compared with ``runs/signoff.csv`` of
signoff-04. The GDS merges of this commit zero the GDS dates (from 29dbe6e
on), so this build is the first whose every layout file can be compared
byte for byte with another build's.

Wall time
---------

=========================================  ==========  ========
Step                                       Ends at     Duration
=========================================  ==========  ========
every level to GDS, the hold ECO, the      13:28:22    9 min
counters ECO and the views
sign-off of the slice and the scheduler,   13:43:18    15 min
side by side
sign-off of ``fas_top-counters``           14:30:25    47 min
our own scripts, beside the sign-off runs  13:46:53    18 min
design targets and clock report            14:31:03    1 min
=========================================  ==========  ========

The run started at 13:19:21 and ended at 14:31, 71 minutes in all. CI ran
on a clone of the same commit beside it for the first 25 minutes.

Verdicts
--------

::

    SIGNOFF PASS fas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-counters: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed at every level (19, 19 and 20 items): every figure lies
within the release bars of signoff-04's. ``lock`` passed at every level,
the locked limits compared. At ``fas_top-counters``, ``frozen`` passed its
8 items against the 1.0 top, ``goals`` its 6, ``equiv`` its 6 and
``mutants`` its 3 (29 of 30 and 17 of 20 caught, as in signoff-04).

Layouts
-------

The DEF and SPEF files of every level, the partitions' ``6_final``, the 1.0
top's ``7_eco`` and the 1.1 top's ``8_counters``, are those of signoff-04
byte for byte, and the GDS files are those of signoff-04 with the dates
zeroed, byte for byte. The flat timing summaries of all five sessions, the
design targets and the clock report's tables are those of signoff-04, but
for the sessions' run times.

Our own scripts
---------------

``build/signoff/summary.txt`` of the run::

    signoff-fas_slice pass
    signoff-fas_sched pass
    signoff-fas_top_counters pass
    scan-shift-routed pass
    reset-sim pass
    flat-timing pass
    flat-clock pass
    latency-window pass
    handoff-check pass
    equivalence-fas_top_counters pass
    targets pass
    clock-report pass

The figures are those of signoff-04, flat-04 and handoff-03.

The 1.0 top on the 1.1 commit
-----------------------------

On the same build, the 1.0 top ``7_eco`` was then signed off as released,
with its own configuration, which is unchanged since 1.0::

    make signoff-fas_top THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release

It took 45 minutes and gave::

    SIGNOFF PASS fas_top: 31 passed; not applicable: antenna, rebuilt, faults

with ``lock`` and ``frozen`` passing and ``record`` passing all 20 items
against the 1.0 figures of signoff-02 in ``runs/signoff.csv``.
