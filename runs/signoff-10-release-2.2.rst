signoff-10: record of release 2.2
=================================

The checkout of 2a027cf, with no local change, on the 2.1 layouts of
spare-01 rebuilt there byte for byte and the ECO of run status-01, ran one
command from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record

With ``VERSION`` at 2.2 it found every level built, signed off
``fas_slice-spare``, ``fas_sched-spare`` and ``fas_top-status``, ran every
one of our own scripts, and wrote each level's figures to
``runs/signoff.csv``. It took 66 minutes (02:53 to 03:59), the top's deck
check 44 of them, beside a CI run for its first 20.

Verdicts
--------

::

    SIGNOFF PASS fas_slice-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_sched-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fas_top-status (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The top is open on one item of ``frozen``, the pending row of
``signoff/pending``::

    OPEN  frozen       14 of 15 items passed, 143 s
            fail layer/M1: 32 changes: _00107_ (VIA12 new at 221.157 92.655), _00289_ (VIA12 new at
              222.291 103.905), ... and 27 more [open: tool: the check counts each new or removed VIA12 ...]

Every other item of ``frozen`` passed: base layers, placement, ports, pins,
pin order, outline and clock tree unchanged against the 2.1 top's
``7_eco.def``, with 34 rerouted nets. ``lock`` passed at every level.
``equiv`` passed against the resynthesized 2.2 netlist, ``rtl`` against the
2.2 RTL and ``gatesim`` on the routed netlist, with the flag, a spare scan
flop, in place of ``u_ahb.bus_error``. ``drc`` passed on the 234 windows of
the top in 2,630 s, and ``lvs`` traced every net to its pins. Mutants: the
slice caught 30 of 30 and 20 of 20, the scheduler 27 of 30 and 20 of 20, and
the top 29 of 30 and 19 of 20, four of them on the new lines of the slave
(run status-01). Line and branch coverage stayed at 100%.

Figures
-------

================  ===========  ===========  ===========  ===========  ============
Level             Setup, SS    Hold, FF     Power, TT    Die, um2     Wirelength
================  ===========  ===========  ===========  ===========  ============
fas_slice-spare   +0.056 ns    +0.013 ns    35.3 mW      16,737       226,987 um
fas_sched-spare   +0.035 ns    +0.015 ns    40.0 mW      6,837.7      109,968 um
fas_top-status    +0.080 ns    +0.017 ns    198.0 mW     114,040      734,399 um
================  ===========  ===========  ===========  ===========  ============

Against 2.1 (signoff-08) the partitions are equal in every figure, and the
top's setup slack is 0.006 ps less (+0.079515 against +0.079521 ns), its
hold slack the same (+0.017054 ns), its power 0.002 mW more and its wire 311
um longer, with 164 vias more. IR drop: slice 0.303%, scheduler 0.472%, top
1.944%, 2.402% for the worst rail of both levels added, as in 2.1.

Our own scripts
---------------

::

    signoff-fas_slice_spare pass
    signoff-fas_sched_spare pass
    signoff-fas_top_status pass
    scan-shift-routed pass
    reset-sim pass
    flat-timing pass
    flat-clock pass
    latency-window pass
    handoff-check pass
    equivalence-fas_top_status pass
    spares-status pass
    floorplan-status pass
    targets pass
    clock-report pass

``signoff-fas_top_status`` passes because its verdict is OPEN, with the open
item on the pending list. The latency window ran at this commit as in 2.1;
the window that counts the ports from the mean arrival, and the stream XOR
as a step of its own, came after it (flat-07, status-01). The design
targets, with the used spares counted as logic::

    fas_slice   hold buffer area 5.61%, without unused spares 5.68%   SLVT cells 1.99%, without unused spares 2.02%
    fas_sched   hold buffer area 5.83%, without unused spares 5.89%   SLVT cells 6.52%, without unused spares 6.61%
    fas_top     hold buffer area 7.80%, without unused spares 8.10%   SLVT cells 0%
    channels 3.00 to 9.71 um
