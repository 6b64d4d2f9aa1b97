signoff-03: the release build of 1.0
====================================

Commit f51cfa0, which holds signoff-02's record, the hand-off constraints
written again from the ECO'd top and the top's views from ``7_eco``, was
cloned into a new folder with an empty build folder, and one command ran
from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release

``--release`` applies the release bars: every check runs, an open item
fails, and each level's figures are compared with ``runs/signoff.csv`` of
signoff-02. The layouts came out byte for byte as in signoff-02 (the DEF
files of every level), since the layout inputs had not changed. No tag was
made; the release notes and the README name the release by this commit.

Wall time
---------

=========================================  ==========  ========
Step                                       Ends at     Duration
=========================================  ==========  ========
every level to GDS, ECO and views          04:59       10 min
sign-off of the slice and the scheduler,   05:25:55    26 min
side by side
sign-off of the top                        06:50:03    84 min
our own scripts, beside the sign-off runs  05:46       about 45 min
design targets and clock report            06:50:58    1 min
=========================================  ==========  ========

The run started at 04:49:44 and ended at 06:50:58, 121 minutes in all.

Verdicts
--------

Every level passed its release run:

::

    SIGNOFF PASS fas_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` passed at each level: every figure lies within 2% of signoff-02's.
``lock`` has nothing to compare in a checkout outside the project's
workspace. The mutant check now catches 27 of 30 and 20 of 20 at the
scheduler and 29 of 30 and 17 of 20 at the top, with the tests of
mutants-01. The top's ``frozen`` check passed all 7 items of the ECO.

Our own scripts
---------------

================================  ======  ================================================
Step                              Result  Figures
================================  ======  ================================================
scan shift, routed netlists       pass    4 chains a level, the top's through all five
                                          partitions
four-state reset simulation       pass
flat timing, SS, TT, FF           pass    as flat-03
flat clock                        pass    18 items
latency window                    pass    as latency-02; neighbours 12 ps early, 51 late
hand-off checks                   pass    port slacks within 1 ps of sign-off's in 6
                                          sessions; 3,941 LEF pins on their edges and
                                          layers; wrapper budgets within 20 ps at SS and FF
design targets                    pass    as signoff-02
clock report                      pass    the tables of the clock distribution report
================================  ======  ================================================
