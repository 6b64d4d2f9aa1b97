signoff-06: clean build and record of release 2.0
=================================================

Commit fdb995d was cloned into a folder beside the project's checkout, with
an empty build folder, and one command ran from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

With ``VERSION`` at 2.0 it built the four slices, the scheduler's synthesis
and the narrow scheduler ``fas_sched_narrow``, the patched sources and the
narrow top ``fas_top_narrow`` through its hold ECO, then ran sign-off of
``fas_slice``, ``fas_sched_narrow`` and ``fas_top-narrow`` and every one of
our own scripts. ``--record`` wrote each level's figures to
``runs/signoff.csv``. CI (``.ci/run`` with an empty ``HOME``) passed on the
same commit beside it, in 15 minutes.

Wall time
---------

=========================================  ==========  ========
Step                                       Ends at     Duration
=========================================  ==========  ========
every level to GDS, the hold ECO and the   17:49:15    8 min
views
our own scripts beside the sign-off runs   18:07:29    18 min
sign-off of the slice and the narrow       18:04:08    15 min
scheduler, side by side
sign-off of ``fas_top-narrow``             18:45:57    42 min
design targets and clock report            18:46:19    1 min
=========================================  ==========  ========

The run started at 17:41 and ended at 18:46, 64 minutes in all. The top's
deck check took 38 minutes of its sign-off.

Verdicts
--------

::

    SIGNOFF PASS fas_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_sched_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_top-narrow: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed at every level, the locked limits of the narrow scheduler
included: the clone sits beside the project's checkout, so they were
compared. ``goals`` passed at the top, with the die of 114,040 um2 under
its goal of 114,041 um2 and the plan's 121,100 um2, and at the narrow
scheduler, with 6,837.7 um2 under 6,850 um2. ``frozen`` passed at the top
against its own routed layout before the hold ECO. ``drc`` passed at every
level (the top's 234 windows in 2,302 s). Mutants: the slice caught 30 of
30 and 20 of 20, the scheduler 27 of 30 and 20 of 20, and the top 29 of 30
and 17 of 20, as in 1.1.

Figures
-------

=================  ==========  ==========  ==========  ==========  ============
Level              Setup, SS   Hold, FF    Power, TT   Die, um2    Wirelength
=================  ==========  ==========  ==========  ==========  ============
fas_slice          +0.058 ns   +0.013 ns   35.4 mW     16,737      227,513 um
fas_sched_narrow   +0.039 ns   +0.016 ns   40.0 mW     6,837.7     110,879 um
fas_top-narrow     +0.089 ns   +0.009 ns   197.9 mW    114,040     717,142 um
=================  ==========  ==========  ==========  ==========  ============

The slice's figures are those of 1.1, whose layout it gives byte for byte.
The top's worst hold at FF is on the credit inputs (``credit2_limit[6]``
and ``credit3_limit[1]``, +9.1 ps), read against the port reference that
sign-off's constraints choose. Flat timing reads the same paths above the closure
margin of 10 ps (flat-05).

Our own scripts
---------------

::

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

The design targets printed::

    fas_sched          hold buffer area                                    6.22%  under 10%      PASS  1958 cells, 175.2 of 2815.7 um2
    fas_sched          SLVT cells                                          5.75%  at most 35%    PASS  1098 of 19092 cells
    fas_top            hold buffer area                                    7.77%  under 10%      PASS  4339 cells, 325.5 of 4188.0 um2
    fas_top            channel u_slice1 east to u_sched                  9.71 um  at most 10 um  PASS
    fas_sched_narrow+fas_top-narrow IR drop VDD                            0.459+1.947=2.406%  at most 3%     PASS
    fas_sched_narrow+fas_top-narrow IR drop VSS                            0.472+1.336=1.808%  at most 3%     PASS

Layouts
-------

The DEF, SPEF and GDS files of every level came out byte for byte as the
build of the same commit in the working checkout, from which the figures of
narrow-02, flat-05 and handoff-04 were first read.
