signoff-04: clean build and record of release 1.1
=================================================

Commit da708a3 was cloned into a folder beside the project's checkout, with
an empty build folder, and one command ran from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

It built the four slices and the scheduler, the 1.0 top with its hold ECO,
the patched sources and their synthesis, and the counters ECO
``8_counters``, then ran sign-off of the slice, the scheduler and
``fas_top-counters`` and every one of our own scripts. ``--record`` wrote
each level's figures to ``runs/signoff.csv``.

Wall time
---------

=========================================  ==========  ========
Step                                       Ends at     Duration
=========================================  ==========  ========
every level to GDS, the hold ECO, the      11:22:52    8 min
counters ECO and the views
sign-off of the slice and the scheduler,   11:39:11    16 min
side by side
sign-off of ``fas_top-counters``           12:29:50    51 min
our own scripts, beside the sign-off runs  11:42:50    20 min
design targets and clock report            12:30:16    1 min
=========================================  ==========  ========

The run started at 11:15 and ended at 12:30, 75 minutes in all.

Verdicts
--------

::

    SIGNOFF PASS fas_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fas_top-counters (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

The one failure was our own goal on the die area, which must not move from
1.0::

    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2/min: 1.3527e+05 (at least 1.3527e+05)

The window had been written as 135,273 to 135,274 um² from the rounded
figure in ``runs/signoff.csv``, while the die of 353.322 x 382.860 um, the
same as 1.0, is 135,272.86 um². The outline had not moved; the bounds were
wrong. Commit 37d78e2 sets the window to 135,272.8 to 135,272.9 um², which
one database unit more or less on either side of the die leaves. On the
same build, ``--only size,frozen,bench,placement,goals`` then passed all 6
goals, and the top's record was run again with the mended file::

    make signoff-fas_top_counters THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

It took 41 minutes, on commit 37d78e2, and gave::

    SIGNOFF PASS fas_top-counters: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``goals`` passing all 6 items, ``frozen`` 8 of 8, ``drc`` 3 of 3, and
``mutants`` 29 of 30 caught (96.7%, 2 others proved equivalent) and 17 of
20 in control (85%), as for the 1.0 top. ``coverage`` passed its 5 items.

Every check of the top but ``goals`` gave the same result in both runs, and
the figures written to ``runs/signoff.csv`` are the same. ``lock`` passed
at every level: the clone sits beside the project's checkout, so the locked
limits were compared.

The counters ECO
----------------

===================================  ==============  =============================
Figure                               1.0 (7_eco)     1.1 (8_counters)
===================================  ==============  =============================
setup at SS, sign-off                +0.089 ns       +0.087 ns
hold at FF, sign-off                 +0.012 ns       +0.012 ns
power at TT, bench workload          197.7 mW        198.2 mW
cell area of the top's own cells     4,382.6 um²     4,623.4 um²
timed endpoints                      24,970          26,058
wire length                          796,429 um      832,261 um
cells from synthesis                 16,473          17,967 (the patched top)
hold buffer area                     4.10%           3.89%
IR drop of the top, VDD / VSS        1.947 / 1.586%  1.947 / 1.587%
latest clock sink, flat, SS          429 ps          431 ps
top's scan segments                  1,035 to 1,036  1,101 to 1,108
===================================  ==============  =============================

The stage's own report: 2,226 cells added, 272 of them flops and 320 repair
and hold buffers, no router violation and no antenna fault, 52,126 um of
wire on the new and touched nets and 1,369 um on the eight first-beat
pulses, the figures of counters-01. ``frozen`` passed its 8 items against
the 1.0 top ``7_eco``, with the except list of the configuration, and
``equiv`` proved the routed netlist against the patched RTL.
``make equivalence-fas_top_counters``, beside sign-off, gave the same
verdict (``EQUIVALENT``, exit 0).

The partitions and the 1.0 top
------------------------------

A second clone at f51cfa0, the 1.0 release commit, ran ``make layout
THREADS=8`` in another folder. Its ``6_final`` DEF, SPEF and netlists of both
partitions, their views, and the top's ``7_eco`` DEF, netlist and SPEF are
those of this build byte for byte. The GDS files differed only in the dates
of the library and each structure, which the GDS writer takes from the
clock: with those dates set to zero (``scripts/gds_dates.py``) both builds'
GDS of the two partitions and of ``7_eco`` are the same byte for byte. From
29dbe6e on, every GDS merge zeroes the dates, and a build of 29dbe6e in a
third folder gave the GDS of all four layouts, ``8_counters`` included,
byte for byte as this build's with zeroed dates.

Our own scripts
---------------

================================  ======  ================================================
Step                              Result  Figures
================================  ======  ================================================
scan shift, routed netlists       pass    4 chains a level; the top's 9,419 to 9,431
                                          flops long through all five partitions
four-state reset simulation       pass    the patched top known from cycle 7
flat timing, SS, TT, FF           pass    flat-04
flat clock                        pass    18 items; 431 ps and 74 ps at SS
latency window                    pass    flat-04; neighbours 13 ps early, 49 late
hand-off checks                   pass    handoff-03
equivalence of the ECO netlist    pass    EQUIVALENT
design targets                    pass    hold buffers 6.77%, 5.15%, 3.89%; SLVT 1.55%,
                                          3.65%, 0%; channels 3.00 to 6.02 um; IR
                                          2.415% worst (scheduler and top, VDD)
clock report                      pass    printed into the clock distribution report
================================  ======  ================================================

One hazard of the make file showed in this run without harm: the reset
simulation and the equivalence step made the patched copy of the sources
again while sign-off of the top was reading it. No check failed. From
2310ef1 on, the copy is replaced only when its content changes.
