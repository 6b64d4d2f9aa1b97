signoff-12: record of release 2.3
=================================

The record of 2.3 was made in the checkout, on the layouts of fix-02, step
by step rather than by one ``make signoff``, so that the partitions' runs
could start while the top was laid out again: the same steps as the
``signoff`` target, each with ``RELEASE=2.3`` and ``SIGNOFF_ARGS=--record``
for the three sign-off runs::

    make signoff-fas_slice_fix signoff-fas_sched_fix SIGNOFF_THREADS=6      (04:06 to 04:25)
    make signoff-fas_top_fix SIGNOFF_THREADS=12                             (05:01 to 05:33)
    make flat-timing latency-window flat-clock THREADS=8                    (flat-08)
    make scan-shift-routed reset-sim spares-routed handoff-check targets clock-report

Verdicts
--------

::

    SIGNOFF PASS fas_slice-fix: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_sched-fix: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_top-fix: 30 passed; not applicable: antenna, rebuilt, faults, record

Every one of our own steps passed: scan shift of the routed netlists (four
chains a level, the top's 9,429 to 9,435 flops, every chain inverting), the
four-state reset simulation (the top's control outputs known from cycle 7),
the spare and version checks (``ID[7:0]`` = 0x03, 16 of 16), the hand-off
checks (handoff-07), flat timing with its clock check (66 passed, flat-08),
the latency windows, the design targets and the clock report's tables
(``runs/clock-report-2.3.rst``).

The top's first run
-------------------

The top's run was first started beside the partitions' runs, at 04:06.
Its ``levels`` check then found no run of the partitions' own that had
judged their GDS, since theirs had just emptied their folders, and its
power counted no block::

    fail fas_slice: no run of its own has judged this GDS; see 'signoff help levels'
    power: pass total: 16.27 mW on the run test=workload, mode func, corner TT
    ir: pass drop/VDD: 0.71929 % (at most 2.5)

Every other check of that run passed, the deck check among them (2,689 s).
``--only levels`` after the partitions' runs gave PASS on both, and the top
was run again whole, as the ``signoff`` target orders it: partitions first.
Its second run is the record, with the blocks' power (198.4 mW) and the IR
drop that follows from it. An earlier try of the partitions, on the first
layout of fix-02, failed the scheduler's outline goal and IR share and both
partitions' gate simulations, which led to the second layout.

Figures
-------

=====================  ==========  ==========  ==========  ==========  ===========  ==========
Level                  Setup, SS   Hold, FF    Power, TT   IR, worst   Mutants      Coverage
=====================  ==========  ==========  ==========  ==========  ===========  ==========
``fas_slice-fix``      +0.041 ns   +0.001 ns   35.5 mW     0.247%      29/30 19/20  100 / 100
``fas_sched-fix``      +0.033 ns   +0.014 ns   40.1 mW     0.472%      27/30 20/20  100 / 99.2
``fas_top-fix``        +0.097 ns   +0.013 ns   198.4 mW    1.954%      29/30 17/20  100 / 100
=====================  ==========  ==========  ==========  ==========  ===========  ==========

The two levels' IR drops added give 2.413% at worst (scheduler and top on
VDD), against 3%. The scheduler's one uncovered branch is the saturation of
the hold age counter, which only serves an assertion; its exclusion came
after the scheduler's run (100% in ``--only coverage`` and in the top's
second run). The slice's hold at FF is +1.4 ps, on ``scan_in[0]`` into its
first scan flop. ``drc`` passed on 234 of the top's 1,170 windows in
1,934 s, and ``lvs`` traced every net to its pins.

Mutants that survive: at the slice, the timeout scan's compare-stage cancel
stuck at 1 (survivors 23 and 108), whose close the specification also
allows, so only the RTL assertion that sign-off's mutants leave out sees
it; at the scheduler, the three of 2.2 (a bit of ``stage4_slice`` in the
decision's plane, the book's reset constant and a queue's reset); at the
top, where the draw falls on every module, one of all and three in control,
each in a module that 2.3 does not change: the reset value of the slice
egress's ``spill_candidate``, the ingress's ``target_valid`` term stuck at
1, the descriptor ring's ``closes == 2`` stuck at 1, and a scheduler
queue's reset stuck at 0. None has a better test yet.

Not run in this record: one ``make signoff`` from a clean checkout, which
is the release run; the Murphi models.
