signoff-02: one make signoff of every level from a clean checkout
==================================================================

Commit add5513 was cloned into a new folder whose ``build`` is a link to a
new, empty folder, and one command ran in the background from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

It built every level from synthesis, the partitions side by side: routing,
fill, GDS, the partitions' equivalence proofs and views, the top to
``6_final``, the sign-off command's timing of ``6_final`` for the hold ECO's
parasitics, the ECO (``7_eco``), the top's GDS and views. It then ran the
sign-off command on each level in turn, with ``--record``, and our own
scripts. A second build of the same inputs in another folder, started an
hour earlier, gave the same DEF, SPEF and GDS files byte for byte, which
shows that the build repeats at a fixed thread count.

Wall time
---------

==========================================  ==========  ========
Step                                        Ends at     Duration
==========================================  ==========  ========
both partitions, synthesis to GDS           02:33:55    2 min
equivalence of both routed partitions       02:34:07    12 s
partitions' views, top to ``6_final``       02:36:48    3 min
sign-off timing of ``6_final``              02:41:46    5 min
hold ECO, GDS and views of the top          02:43:57    2 min
sign-off of the slice                       03:07:07    23 min
sign-off of the scheduler                   03:25:35    18 min
sign-off of the top                         04:49:09    84 min
our own scripts                             05:23:52    35 min
==========================================  ==========  ========

The run started at 02:31:51 and took 172 minutes in all. The machine
carried another build and other runs at the same time, so the sign-off runs
took longer than on an idle machine.

Verdicts
--------

==========  ===============  ===========  ==========  ===========  ========
Level       Verdict          Setup, SS    Hold, FF    Power, TT    Checks
==========  ===============  ===========  ==========  ===========  ========
fas_slice   SIGNOFF PASS     +0.0575 ns   +0.0128 ns  35.4 mW      27
fas_sched   SIGNOFF PASS     +0.0350 ns   +0.0150 ns  40.0 mW      27
fas_top     SIGNOFF PASS     +0.0890 ns   +0.0124 ns  197.7 mW     29
==========  ===============  ===========  ==========  ===========  ========

Sign-off lines::

    SIGNOFF PASS fas_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_sched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``record`` wrote each level's figures to ``runs/signoff.csv``, which is
committed from this run. ``lock`` has nothing to compare in a checkout
outside the project's workspace. Other figures of the run:

=============================  =========  =========  ==========
Figure                         Slice      Scheduler  Top
=============================  =========  =========  ==========
cells from synthesis           20,115     15,581     16,473
routed cells                   25,919     18,567     34,703
die, um²                       16,737     6,764      135,273
hold at SS, ns                 +0.0313    +0.0207    +0.0420
IR drop, VDD and VSS           0.318%,    0.468%,    1.947%,
                               0.312%     0.410%     1.586%
coverage, lines and branches   100%       100%       100%
mutants, all and control       30, 20     26, 19     29, 16
=============================  =========  =========  ==========

The mutant counts are those of the bench at add5513; the tests added later
(run mutants-01) raise the scheduler to 27 and 20 and the top to 29 and 17.

Our own scripts
---------------

================================  ======  ===============================================
Step                              Result  Figures
================================  ======  ===============================================
scan shift, routed netlists       pass    4 chains a level; the top's 9,359, 9,357,
                                          9,358 and 9,353 flops long through all five
                                          partitions
four-state reset simulation       pass    control outputs known from cycle 2 (partitions)
                                          and 7 (top)
flat timing, SS, TT, FF           pass    setup +0.026 ns at SS; hold +0.038 ns at SS and
                                          +0.0115 ns at FF in both modes (flat-03)
flat clock                        pass    18 items; insertion 429 ps, skew 72 ps at SS
design targets                    pass    hold buffers 6.77%, 5.15% and 4.10%; SLVT
                                          1.55%, 3.65% and 0%; channels 3.00 to 6.02 um;
                                          IR of the levels added at most 2.415%
latency window                    pass    slice 58 / 12 ps, scheduler 52 / 38 ps, top
                                          34 / 14 ps (latency-02)
clock report                      pass    the tables of the clock distribution report
hand-off checks                   FAIL    46,136 port slacks differ from sign-off's
================================  ======  ===============================================

The hand-off check failed because the stand-alone constraints in add5513
were still those written from the top of fas_top-08, before the ECO, and
the top's views were still written from ``6_final``. Both were mended
while this run went on (run handoff-02): the constraints were written again
from this run's layouts, which the other build had given byte for byte, and
the views now come from ``7_eco``. There, every port's slack equals
sign-off's within 0.002 ps and the view check passes at SS and FF.

Next work
---------

The release build (signoff-03) runs the same command with ``--release`` on
the commit that holds this run's record, the regenerated hand-off
constraints and the fixed views, and must pass the hand-off checks too. It
did (signoff-03).
