signoff-14: record of release 2.4
=================================

The record of 2.4 was made in the checkout of 48c2842 on the layouts of
credit-02, by one ``make signoff`` in 43 minutes::

    make signoff RELEASE=2.4 THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record

The slice is 2.3's ``fas_slice_fix``, built again byte for byte in
credit-02, so its run signs off the same layout as signoff-13 with the 2.3
bench; the scheduler and the top are new.

Verdicts
--------

::

    SIGNOFF PASS fas_slice-fix: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_sched-credit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fas_top-credit: 30 passed; not applicable: antenna, rebuilt, faults, record

Every one of our own steps passed: scan shift of the routed netlists (four
chains a level, the top's 9,429 to 9,435 flops, every chain inverting), the
four-state reset simulation (the top's control outputs known from cycle 7),
the spare and version checks (``ID[7:0]`` = 0x04, 16 of 16), the hand-off
checks (handoff-08), flat timing with its clock check (66 passed, flat-10),
the latency windows, the design targets and the clock report's tables
(``runs/clock-report-2.4.rst``).

Figures
-------

========================  ==========  ==========  ==========  ==========  ===========  ==========
Level                     Setup, SS   Hold, FF    Power, TT   IR, worst   Mutants      Coverage
========================  ==========  ==========  ==========  ==========  ===========  ==========
``fas_slice-fix``         +0.041 ns   +0.001 ns   35.5 mW     0.247%      29/30 19/20  100 / 100
``fas_sched-credit``      +0.034 ns   +0.014 ns   40.0 mW     0.481%      27/30 20/20  100 / 100
``fas_top-credit``        +0.066 ns   +0.017 ns   198.6 mW    1.954%      28/30 17/20  100 / 100
========================  ==========  ==========  ==========  ==========  ===========  ==========

The two levels' IR drops added give 2.415% at worst (scheduler and top on
VDD), against 3%. The scheduler's drop on VSS is 0.481% of its 0.5% share
(2.3: 0.472%), in the die one row taller. Hold buffers take 5.68%, 4.92% and
7.46% of the cell area, SLVT cells 2.17%, 5.36% and 0%; the scheduler has 15
spare groups (2.3: 14) and the top 79. Every ``drc`` item passed on all 258
rules, and ``lvs`` traced every net to its pins.

The scheduler's three survivors are 2.3's: ``stage4_slice[1]`` stuck at 0
in the decision's plane, the reset value of ``run_odd`` and a queue's
``!reset`` stuck at 1. The top's draw has 2.3's four survivors and one new
one::

    survivor 13 (all): fas_sched_issue.sv:209: bit 0 of the value after
    'if (hold_waiting[2'(hold_slice + 2'(offset))]) begin' inverted, in the
    logic of u_sched.u_issue.hold_dest

In 2.4 the hold's own keep of the holder's destination no longer decides
anything. A head for the holder's destination in another slice either has
fewer than 8 refusals, and the new guard holds it, or has 8, which cannot
happen: the guard stops a head being tried once another head for its
destination has 8 refusals, and two heads for one destination are never in
flight together (the c3 and c4 hazards), so they cannot reach 8 in the
same cycles. A bench case with the 16-beat and 4-beat heads of slices 0
and 1 closing 0 to 3 cycles apart, credit first returned 90 cycles later,
gave the same starts on the RTL and on the mutant (slice 0's frame 255
cycles after its ``eop``, slice 1's 303), so no case was found that tells
them apart, and none was added. The mutant stays a listed survivor, and the
keep is logic that no input of 2.4 needs.

The 2.2 top's frozen item
-------------------------

During 2.4 the pending ``tool:`` item of release 2.2 was tried again with
the same command version, 1.6d, on the 2.2 build of cases-03 (``signoff
run signoff/fas_top_status.toml --only frozen``, 62 s). It gave the same 32
changes as before::

    OPEN  frozen       14 of 15 items passed, 62 s
            fail layer/M1: 32 changes: _00107_ (VIA12 new at 221.157 92.655), ...

so the row in ``signoff/pending`` stays.
