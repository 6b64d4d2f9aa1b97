FAS release notes
=================

Each release is named by its commit, here and in the README; the repository
holds no tags.

=======  ============================  ====================================================
Release  Commit                        Content
=======  ============================  ====================================================
2.4      99d94b8 (run signoff-15)      2.3 with the protection of a head refused for credit
                                       mended, the scheduler and the top laid out again
2.3      fbebe92 (run signoff-13)      2.2's function with four defects at the ports mended,
                                       every level laid out again
2.2      0cba461 (run signoff-11)      2.1 with the bus error flag and version 0x02, made
                                       in metal and vias alone on the 2.1 top
2.1      d02235b                       2.0 with spare cells at every level and the version
                                       byte of ``ID`` in metal-programmable cells
2.0      0dd275b                       the 1.1 function on a narrower die, with a reshaped
                                       scheduler and the top's whole flow redone
1.1      bea8757                       1.0 with the plane frame counters as an ECO on the
                                       routed top
1.0      f51cfa0                       the FAS block as first released
=======  ============================  ====================================================

Release 2.4
-----------

Release 2.4 is release 2.3 with one defect of its scheduler mended. In 2.3
other slices' heads for a refused head's destination waited only while that
head held the hold, which it gives up after 128 cycles when another head
has 8 refusals. While other slices' heads kept being refused at a plane's
horizon, a 16-beat head waiting for credit therefore lost its destination's
returns to another slice's 4-beat frames and was never decided. Now every
head refused 8 times keeps other slices' heads for its destination waiting
until it is decided, unless they have 8 refusals too. A head refused for
credit is decided within a bound set by the beats that its plane returns
and how often, beside the bound of 512 cycles for a head refused at the
horizon. For a head kept waiting behind another slice's head for its
destination, both bounds count from the decision of the last head that it
waited for (interface specification, Scheduler).

``ID`` reads 0x46415304. The scheduler and the top were laid out again with
the 2.3 flow; the slice is 2.3's layout, byte for byte. The scheduler's die
is one row taller (44.982 x 152.280 um), the top's die, pins and supply
bundles are 2.3's, and the clock trunk's split net may use M6 as well as M7.
It is built by one ``make signoff`` from a clean checkout::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

which signs off ``fas_slice-fix``, ``fas_sched-credit`` and
``fas_top-credit``.

What changed
~~~~~~~~~~~~

==============================================  ==================================================
Item                                            Release 2.4
==============================================  ==================================================
function                                        ``eco/credit/``: ``version.patch`` (0x04) and
                                                ``credit.patch`` after the 2.3 patches, with two
                                                new cases in ``test=starve`` (credit-01); the
                                                reference model answers for 2.4
layout                                          the levels ``fas_sched_credit`` (2.3's settings,
                                                one row taller) and ``fas_top_credit`` (2.3's,
                                                with ``split_layers``), and 2.3's ``fas_slice_fix``
                                                (credit-02)
sign-off configurations                         ``signoff/fas_sched_credit.toml`` and
                                                ``fas_top_credit.toml``; the slice keeps
                                                ``fas_slice_fix.toml``
own checks                                      ``scripts/flat_waivers/2.4.toml``, with 2.3's
                                                entries (flat-10)
stand-alone hand-off constraints                ``flow/constraints/handoff_credit`` (handoff-08)
documents                                       interface specification (Credit ports, Scheduler,
                                                register map), specification, integration notes
                                                (the 2.4 changes), design review R37, and these
                                                notes
==============================================  ==================================================

Sign-off
~~~~~~~~

The record of 2.4 is run signoff-14, one ``make signoff RELEASE=2.4
THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in the checkout of
48c2842 on the layouts of credit-02, in 43 minutes:

======================  ============  ======  ==========  ==========  ==========
Level                   Verdict       Checks  Setup, SS   Hold, FF    Power, TT
======================  ============  ======  ==========  ==========  ==========
``fas_slice-fix``       SIGNOFF PASS  28      +0.041 ns   +0.001 ns   35.5 mW
``fas_sched-credit``    SIGNOFF PASS  28      +0.034 ns   +0.014 ns   40.0 mW
``fas_top-credit``      SIGNOFF PASS  30      +0.066 ns   +0.017 ns   198.6 mW
======================  ============  ======  ==========  ==========  ==========

Every one of our own steps passed with them, flat timing among them
(flat-10). The release run is signoff-15: ``make signoff THREADS=8
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release`` and ``make handoff THREADS=8``
from a clean clone of 99d94b8, in 50.5 minutes. It gave SIGNOFF PASS at all
three levels (29, 29 and 31 checks, ``record`` among them), every own step
passed, and every figure and every routed DEF, GDS and SPEF equals
signoff-14's. Release 2.4 is signed off.

Release 2.4 against 2.3
~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ========================  ========================  ===================
Figure                                          2.3                       2.4                       Runs, 2.3 / 2.4
==============================================  ========================  ========================  ===================
16-beat frame waiting for credit, 4 beats       never started             236 cycles after its      credit-01
every 48 cycles, other heads at a horizon                                 ``eop`` (bound 391)
frames started by slices 0 to 3 at a plane      19, 19, 20 and 19         the same                  credit-01
booked to its horizon, 2,500 cycles
synthesized cells, scheduler and top            15,851 and 18,060         15,936 and 18,101         signoff-12 / 14
scheduler's die                                 44.982 x 152.010 um,      44.982 x 152.280 um,      signoff-12 / 14
                                                6,837.7 um2               6,849.9 um2
worst setup at SS, scheduler and top            +0.033 and +0.097 ns      +0.034 and +0.066 ns      signoff-12 / 14
worst hold at FF, scheduler and top             +0.014 and +0.013 ns      +0.014 and +0.017 ns      signoff-12 / 14
worst setup at SS, flat                         +0.022 ns                 +0.014 ns                 flat-08 / flat-10
worst hold, flat, at FF and SS                  +12 and +21 ps            +14 and +40 ps            flat-08 / flat-10
clock insertion, flat, at SS and FF             385 to 451 ps, 242 to     399 to 459 ps, 252 to     flat-08 / flat-10
                                                284 ps                    293 ps
flat skew at SS, TT and FF                      65, 49 and 42 ps          60, 48 and 41 ps          flat-08 / flat-10
neighbour clock tolerance, early/late           11 and 29 ps              18 and 25 ps              flat-08 / flat-10
mean latency of the top's registers, SS         428 ps                    444 ps                    flat-08 / flat-10
hold buffers, scheduler and top                 5.71% and 6.83%           4.92% and 7.46%           signoff-12 / 14
SLVT cells, scheduler                           5.06%                     5.36%                     signoff-12 / 14
power at TT, scheduler and block                40.1 and 198.4 mW         40.0 and 198.6 mW         signoff-12 / 14
IR drop, scheduler, worst rail                  0.472%                    0.481%                    signoff-12 / 14
IR drop, both levels added, worst rail          2.413%                    2.415%                    signoff-12 / 14
spare groups, scheduler and top                 14 and 79                 15 and 79                 signoff-12 / 14
scan chains, the top                            9,429 to 9,435 flops      the same                  signoff-12 / 14
mutants, scheduler and top                      27/20 and 29/17           27/20 and 28/17           signoff-12 / 14
``ID``                                          0x46415303                0x46415304                signoff-12 / 14
==============================================  ========================  ========================  ===================

What was re-run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Re-run on 2.4: the layout of the scheduler and the top, and of the slice,
which came out byte for byte as 2.3's (credit-02); the whole sign-off of
every level with the bench, coverage and mutants (signoff-14); flat timing
and the latency windows (flat-10); the design targets, the scan shift of
the routed netlists, the four-state reset simulation, the spare and
version checks, the stand-alone constraints and the hand-off checks
(handoff-08); the clock report's tables (``runs/clock-report-2.4.rst``).
Not re-run: our own checks' bad inputs (``make cases``), the Murphi models,
which leave out the refusal hold, the mutant proofs of mutants-01 and the
older releases' builds at this commit.

Known weaknesses of 2.4
~~~~~~~~~~~~~~~~~~~~~~~

Those of 2.3 below stand, except the early neighbour tolerance, which is
18 ps again. These come with 2.4:

=====================================================  ========================================================
Weakness                                               Figure and where it is recorded
=====================================================  ========================================================
a new survivor of the top's draw, the hold's           the guard makes the hold's keep of its destination
destination bit 0 inverted                             decide nothing; no case found tells them apart
                                                       (signoff-14)
the credit bound                                       judged by the bench for one case, with one other
                                                       slice's 4-beat frames; hazard cycles left out
                                                       (credit-01)
both bounds for a head kept waiting behind another     derived from the decision of the last head that it
slice's head                                           waited for (interface specification); no test
                                                       counts from that point, and the bench's credit
                                                       limit of 391 cycles counts from slice 0's first try
flat setup at SS                                       +14 ps on the scheduler's booking path, the least of
                                                       any 2.x release (flat-10)
the scheduler's IR share                               0.481% of its 0.5% (signoff-14)
=====================================================  ========================================================

Release 2.3
-----------

Release 2.3 is release 2.2's function and register map with four defects at
its ports mended:

* A frame no longer closes before its timeout. The slice's timeout scan
  closed a context on state read up to three cycles before, so a packet
  placed to it in between could leave in a frame closed early, and an append
  dropped on its second beat did not restart its frame's timeout.
* A transfer refused by the management slave in cycle *F* + 3 of a reset of
  the block gets its whole two-cycle ERROR response, where 2.2 ended it with
  OKAY after the reset.
* A plane booked to its horizon is shared among the slices that want it. In
  2.2 one slice could take every frame while the others starved; now a head
  for which one plane keeps credit is decided within 512 cycles of its first
  refusal (interface specification, Scheduler).
* The flat timing check fails on SPEF warnings, on a level timed without
  its SPEF, and on drivers without parasitics or unconstrained endpoints
  that the release's list does not name with a reason.

``ID`` reads 0x46415303. The RTL of the slice and the scheduler changes, so
every level was laid out again with the 2.1 flow, in the 2.0 outline, with
the same pins and supply bundles and new spare maps. It is built by one
``make signoff`` from a clean checkout::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

which signs off ``fas_slice-fix``, ``fas_sched-fix`` and ``fas_top-fix``.

What changed
~~~~~~~~~~~~

==============================================  ==================================================
Item                                            Release 2.3
==============================================  ==================================================
function                                        ``eco/fix/``: ``version.patch`` (0x03),
                                                ``ahb.patch``, ``sharing.patch`` and
                                                ``timeout.patch`` after the 2.2 patches, each with
                                                its bench cases inside the twelve runs (fix-01);
                                                the reference model answers for 2.3
layout                                          the levels ``fas_slice_fix``, ``fas_sched_fix``
                                                and ``fas_top_fix``, the 2.1 flow on the 2.3
                                                sources; the scheduler keeps the 2.0 core width
                                                (fix-02)
sign-off configurations                         ``signoff/fas_slice_fix.toml``,
                                                ``fas_sched_fix.toml`` and ``fas_top_fix.toml``
own checks                                      the flat clock check reads the SPEF warnings,
                                                drivers and endpoints against
                                                ``scripts/flat_waivers/2.3.toml`` (fix-01)
stand-alone hand-off constraints                ``flow/constraints/handoff_fix`` (handoff-07)
documents                                       interface specification (Frames, Credit ports,
                                                Reset, Management slave, Scheduler, register map),
                                                specification, integration notes (the 2.3
                                                changes), design review R36, and these notes
==============================================  ==================================================

Sign-off
~~~~~~~~

The record of 2.3 is run signoff-12, made in the checkout on the layouts of
fix-02 (built at cc1c890) with the sign-off files of 64afa08, step by step
with ``SIGNOFF_ARGS=--record``:

====================  ============  ======  ==========  ==========  ==========
Level                 Verdict       Checks  Setup, SS   Hold, FF    Power, TT
====================  ============  ======  ==========  ==========  ==========
``fas_slice-fix``     SIGNOFF PASS  28      +0.041 ns   +0.001 ns   35.5 mW
``fas_sched-fix``     SIGNOFF PASS  28      +0.033 ns   +0.014 ns   40.1 mW
``fas_top-fix``       SIGNOFF PASS  30      +0.097 ns   +0.013 ns   198.4 mW
====================  ============  ======  ==========  ==========  ==========

Every one of our own steps passed with them, flat timing among them
(flat-08). The top's first run, started beside the partitions', failed
``levels`` and counted no block's power; it was run again after them
(signoff-12).

The release run is signoff-13: ``make signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--release`` from a clean clone of fbebe92, in 62 minutes. It
gave SIGNOFF PASS at all three levels (29, 29 and 31 checks, ``record``
among them), every own step passed, and every figure and every routed DEF,
GDS and SPEF equals signoff-12's. Release 2.3 is signed off.

Release 2.3 against 2.2
~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ========================  ========================  ===================
Figure                                          2.2                       2.3                       Runs, 2.2 / 2.3
==============================================  ========================  ========================  ===================
frames closed early, timeout edge cases         52 of the cases, and 20   none                      fix-01
                                                of 2,400 random packets
ERROR response, transfer refused in *F* + 3     cut short, OKAY after     two cycles, in *F* + 4    fix-01
                                                the reset                 and *F* + 5
frames started by slices 0 to 3 at a plane      0, 0, 77 and 0            19, 19, 20 and 19         fix-01
booked to its horizon, 2,500 cycles
synthesized cells, slice, scheduler, top        20,124, 15,586 and        19,991, 15,851 and        signoff-10 / 12
                                                18,076                    18,060
die, and the scheduler's core                   114,040 um2; 42.822 um    the same                  signoff-10 / 12
                                                wide
worst setup at SS, slice, scheduler, top        +0.056, +0.035 and        +0.041, +0.033 and        signoff-10 / 12
                                                +0.080 ns                 +0.097 ns
worst hold at FF, slice, scheduler, top         +0.013, +0.015 and        +0.001, +0.014 and        signoff-10 / 12
                                                +0.017 ns                 +0.013 ns
worst setup at SS, flat                         +0.024 ns                 +0.022 ns                 flat-07 / flat-08
worst hold, flat, at FF and SS                  +13 and +40 ps            +12 and +21 ps            flat-07 / flat-08
clock insertion, flat, at SS and FF             400 to 464 ps, 257 to     385 to 451 ps, 242 to     flat-07 / flat-08
                                                293 ps                    284 ps
flat skew at SS, TT and FF                      64, 41 and 36 ps          65, 49 and 42 ps          flat-07 / flat-08
neighbour clock tolerance, early/late           18 and 28 ps              11 and 29 ps              flat-07 / flat-08
hold buffers, slice, scheduler, top             5.61%, 5.83% and 7.80%    5.68%, 5.71% and 6.83%    signoff-10 / 12
SLVT cells, slice, scheduler, top               1.99%, 6.52% and 0%       2.17%, 5.06% and 0%       signoff-10 / 12
power at TT, slice and scheduler                35.3 and 40.0 mW          35.5 and 40.1 mW          signoff-10 / 12
power at TT, the block (top's sign-off)         198.0 mW                  198.4 mW                  signoff-10 / 12
IR drop, slice and scheduler, worst rail        0.303% and 0.472%         0.247% and 0.472%         signoff-10 / 12
IR drop, top, VDD and VSS                       1.944% and 1.336%         1.954% and 1.338%         signoff-10 / 12
IR drop, both levels added, worst rail          2.402%                    2.413%                    signoff-10 / 12
spare groups, slice, scheduler, top             25, 14 and 79             26, 14 and 79             signoff-10 / 12
scan chains, the top                            9,421 to 9,427 flops      9,429 to 9,435 flops,     signoff-10 / 12
                                                                          every chain inverting
mutants, slice, scheduler, top                  30/20, 27/20 and 29/19    29/19, 27/20 and 29/17    signoff-10 / 12
``ID``                                          0x46415302                0x46415303                signoff-10 / 12
==============================================  ========================  ========================  ===================

What was re-run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Re-run on 2.3: the layout of every level (fix-02), the whole sign-off of
every level with the bench, coverage and mutants (signoff-12), flat timing
and the latency windows (flat-08), the design targets, the scan shift of the
routed netlists, the four-state reset simulation, the spare and version
checks, the stand-alone constraints and the hand-off checks (handoff-07),
and our own checks' bad inputs at 2.2 (cases-03). The clock distribution
report's tables of 2.3 are in ``runs/clock-report-2.3.rst``. Not re-run:
the Murphi models, which leave out the refusal hold; the mutant proofs of
mutants-01; the latency windows at TT.

Known weaknesses of 2.3
~~~~~~~~~~~~~~~~~~~~~~~

Those of 2.1 below stand, and those of 2.2 that concern its metal change
stay with 2.2. These come with 2.3:

=====================================================  ========================================================
Weakness                                               Figure and where it is recorded
=====================================================  ========================================================
early neighbour clock tolerance 11 ps                  ``host1_data[38]`` into ``u_slice1`` at FF; 18 ps in 2.2
                                                       (flat-08)
the slice's hold at FF                                 +1.4 ps on ``scan_in[0]`` into its first scan flop
                                                       (signoff-12)
a slice mutant at the timeout scan's compare stage     survives, since the close it allows is also allowed by
                                                       the specification; only an RTL assertion sees it
                                                       (signoff-12)
the random timeout checker                             lower bounds only, with a loose excuse for evicted frames
                                                       (fix-01)
the sharing bound                                      leaves out the issue stage's hazard cycles (interface
                                                       specification, design review R36)
four mutants of the top's draw survive                 in modules that 2.3 does not change (signoff-12)
=====================================================  ========================================================

Release 2.2
-----------

Release 2.2 is release 2.1 with one register more, ``STATUS`` at 0x0E0,
whose bit 0 ``BUS_ERROR`` is set by every ERROR response of the slave and
cleared by a write of 1, and with ``ID`` at 0x46415302. It is the first
change made on the 2.1 base in metal and vias alone: 15 spare cells of two
groups of the 2.1 top are rewired, and every cell, fill, tap and decap, M1
and every layer above M7 stay as in 2.1. The partitions are the 2.1
layouts. It is built by one ``make signoff`` from a clean checkout::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=8

which builds the 2.1 levels, runs the ECO on the 2.1 top (``fas_top_status``)
and signs off ``fas_slice-spare``, ``fas_sched-spare`` and
``fas_top-status``. The second command adds the 2.2 maps and the tables of
the scan chains and of the changed GDS layers to ``build/handoff``.

What changed
~~~~~~~~~~~~

==============================================  ==================================================
Item                                            Release 2.2
==============================================  ==================================================
function                                        ``STATUS.BUS_ERROR`` (``eco/status/rtl.patch`` on
                                                the 2.1 sources), ``ID`` 0x46415302, with its bench
                                                checks in ``eco/status/tb.patch`` and the
                                                reference model per release
ECO stage                                       ``flow/fas_top_status/``: the edit on the 2.1 top's
                                                ``7_eco`` database, equivalence of the edited
                                                netlist with the resynthesized one before routing,
                                                routing of the changed nets alone with every other
                                                net held as special wiring, and the splice into
                                                the patched DEF (``scripts/def_splice.py``)
sign-off configuration                          ``signoff/fas_top_status.toml``
                                                (``fas_top-status``), frozen against the 2.1 top
own checks                                      used spare cells counted by the scan shift,
                                                floorplan, spare, flat timing and target checks;
                                                the scan chain table (``scripts/scan_chains.py``),
                                                the GDS XOR (``scripts/gds_xor.py``) as a step of
                                                ``make signoff``; the latency window counts the
                                                ports from the mean arrival (flat-07)
stand-alone hand-off constraints                ``flow/constraints/handoff_status``, equal to 2.1's
                                                but for their first line (handoff-06)
hand-off                                        the top's spare map with the used cells and their
                                                pins, the version map at 0x02, ``scan_chains.tsv``
                                                and ``gds_layers_changed.tsv``
documents                                       interface specification (register map),
                                                specification, integration notes (the 2.2 change),
                                                clock distribution report, design review rows E1
                                                to E4 and F1 to F8, and these notes at 2.2
==============================================  ==================================================

Sign-off
~~~~~~~~

The record of 2.2 is run signoff-10: ``make signoff THREADS=8
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` in the checkout of 2a027cf, on
the 2.1 layouts rebuilt there and the ECO of run status-01, in 66 minutes:

====================  ============  ======  ==========  ==========  ==========
Level                 Verdict       Checks  Setup, SS   Hold, FF    Power, TT
====================  ============  ======  ==========  ==========  ==========
``fas_slice-spare``   SIGNOFF PASS  28      +0.056 ns   +0.013 ns   35.3 mW
``fas_sched-spare``   SIGNOFF PASS  28      +0.035 ns   +0.015 ns   40.0 mW
``fas_top-status``    SIGNOFF OPEN  29      +0.080 ns   +0.017 ns   198.0 mW
====================  ============  ======  ==========  ==========  ==========

The top is open on one item, the M1 of ``frozen``: the check counts each new
or removed V1 via on a cell's M1 pin as a change of M1, though the XOR of
the two streams finds M1 unchanged. A metal-only change that uses a spare's
output must land such a via, so the item stands in ``signoff/pending`` as a
fault of the check, and ``make signoff`` runs the XOR in its place. Every
other check passed at the top, ``lock``, ``equiv``, ``rtl``, ``gatesim``,
``drc`` and ``lvs`` among them, and every one of our own scripts passed.

The release run is signoff-11: ``make signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--release`` from a clean clone of 0cba461 beside the checkout,
in 173 minutes. It gave SIGNOFF PASS at ``fas_slice-spare`` and
``fas_sched-spare`` (29 checks each) and SIGNOFF FAIL at ``fas_top-status``:
30 checks passed, ``lock`` and ``record`` among them, and ``frozen`` failed
on the same M1 item, since under ``--release`` a pending row does not turn a
failure into an open item. Every figure equals signoff-10's, the 2.1 levels
came out byte for byte as signoff-08's, and the stream XOR passed as a step
of the run. Release 2.2 is therefore not signed off at the top; the item
stays open as a fault of the command, and was tried again with the
command's version 1.6d, with the same 32 changes (signoff-11).

Release 2.2 against 2.1
~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ========================  ========================  ===================
Figure                                          2.1                       2.2                       Runs, 2.1 / 2.2
==============================================  ========================  ========================  ===================
spare cells used                                none                      15 of the top's: 4 NOR2,  status-01
                                                                          3 NAND2, 3 INV, 2 AOI22
                                                                          (one as a NOR2), 2 AO22,
                                                                          1 scan flop; groups 50
                                                                          and 46
cells added, moved, resized or removed          -                         none                      status-01 /
                                                                                                    signoff-10
nets rerouted                                   -                         34: 15 new, 19 that       signoff-10
                                                                          gained or lost pins, 13
                                                                          of them on their 2.1
                                                                          wires
GDS layers changed, the top                     -                         V1 to V6, M2 to M6        status-01
hold at FF, flat, new paths                     -                         flag D from               flat-07
                                                                          ``ahb_hwdata[0]`` 55.2
                                                                          ps, flag SI 40.3 ps,
                                                                          ``ahb_hrdata[0]`` D 90.0
                                                                          ps
setup at SS, new paths (flow's extraction)      -                         flag D 140.2 ps,          status-01
                                                                          ``ahb_hrdata[0]`` D
                                                                          277.6 ps
neighbour clock tolerance, from the mean        host 18/48, plane         the same, to 0.1 ps       flat-07
arrival, early/late                             207/28, credit 18/36,
                                                AHB 43/37, scan 56/76 ps
die                                             297.9 x 382.9 um,         the same                  signoff-08 / 10
                                                114,040 um2
power at TT, the block (top's sign-off)         198.0 mW                  198.0 mW                  signoff-08 / 10
power at TT, slice and scheduler                35.3 and 40.0 mW          the same                  signoff-08 / 10
power at TT, the top's own logic                16.6 mW                   16.6 mW                   signoff-08 / 10
leakage, slice, scheduler and top's own         539, 664 and 6.6 uW       the same                  signoff-08 / 10
wirelength, slice, scheduler and top's own      226,987, 109,968 and      the partitions' the       signoff-08 / 10
                                                734,088 um                same, 734,399 um
worst setup at SS, slice, scheduler, top        +0.056, +0.035 and        the same (top 0.006 ps    signoff-08 / 10
                                                +0.080 ns                 less)
worst setup at SS, flat                         +0.024 ns                 +0.024 ns                 flat-06 / flat-07
worst hold at FF, slice, scheduler, top         +0.013, +0.015 and        the same                  signoff-08 / 10
                                                +0.017 ns
worst hold, flat, at FF and SS                  +13.3 and +40 ps          +13 and +40 ps            flat-06 / flat-07
clock insertion, flat, at SS and FF             400 to 464 ps, 257 to     the same                  flat-06 / flat-07
                                                293 ps
flat skew at SS, TT and FF                      64, 41 and 36 ps          the same                  flat-06 / flat-07
hold buffers, slice, scheduler, top             5.61%, 5.83% and 7.80%    the same                  signoff-08 / 10
hold buffers, unused spares left out            5.68%, 5.89% and 8.10%    the same                  signoff-08 / 10
SLVT cells, slice, scheduler, top               1.99%, 6.52% and 0%       the same                  signoff-08 / 10
SLVT cells, unused spares left out              2.02%, 6.61% and 0%       the same                  signoff-08 / 10
IR drop, top, VDD and VSS                       1.944% and 1.336%         the same                  signoff-08 / 10
IR drop, slice and scheduler, worst rail        0.303% and 0.472%         the same                  signoff-08 / 10
IR drop, both levels added, worst rail          2.402%                    2.402%                    signoff-08 / 10
spare groups, slice, scheduler, top             25, 14 and 79             the same                  signoff-08 / 10
spare cells, and their share of cell area       450, 252 and 1,422;       the same, 15 of the       signoff-08 / 10
                                                1.17%, 1.04% and 3.70%    top's used
scan chain 1                                    9,425 flops, inverting    9,426, not inverting      signoff-08 / 10
mutants, top                                    29 of 30, 17 of 20        29 of 30, 19 of 20, four  signoff-08 / 10
                                                                          on the new lines
``ID``                                          0x46415301                0x46415302                signoff-08 / 10
==============================================  ========================  ========================  ===================

The 2.1 tolerance in this table is measured as 2.2's (flat-07); flat-06
published it from one reference register, with a clock-path credit that no
neighbour shares, as host 18/56, plane 249/54, credit 18/62, AHB 43/45 and
scan 56/85 ps. Measured that old way, the first 2.2 ECO read 1 ps less at
the plane ports, only because another register became the reference.

What was re-run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Re-run on 2.2: the ECO (status-01), the whole sign-off of every level with
the bench, coverage and mutants (signoff-10), flat timing and the latency
windows, of 2.1 as well (flat-07), the design targets, the scan shift of the
routed netlists, the four-state reset simulation, the clock report, the
stand-alone constraints and the hand-off checks (handoff-06), and the spare
and version checks. Not re-run: the Murphi models, the mutant proofs of
mutants-01, and the latency windows at TT.

Known weaknesses of 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Those of 2.1 below stand, except S11, which the ECO closes but for a hold
delay's output. These come with 2.2:

=====================================================  ========================================================
Weakness                                               Figure and where it is recorded
=====================================================  ========================================================
``fas_top-status`` is open on ``frozen``'s M1          32 of the 34 nets land new V1 vias on M1 pins, and M1 is
                                                       unchanged by the XOR (status-01, signoff-10, design
                                                       review F1)
the published late tolerance of 2.1 was too high       45 ps published (flat-06), 28 ps counted from the mean
                                                       arrival (flat-07)
our own proof leaves the fault of E2 undecided         exit 2 on the copy without ``rst_n`` in the select;
                                                       sign-off's ``equiv`` names it (F7)
the bench cannot time the flag's set edge              the first read after an ERROR waits in its third cycle
the top's mutants fall in the slave and the top alone  the other top modules drew theirs in signoff-08
no spare hold delay's output routed                    no new end needed one (status-01, S11)
``ahb_hrdata[0]``'s output path                        about 2 ps less at SS on the flow's extraction
                                                       (status-01)
=====================================================  ========================================================

Release 2.1
-----------

Release 2.1 is release 2.0 with groups of spare cells at every level and
the low byte of ``ID`` in tie cells, so that a later fix can be made in
metal and vias alone. The function, the bench, the outlines, pins, macro
places, power grid and clock structure are those of 2.0, and ``ID`` still
reads 0x46415301. Every level is laid out again: the slice and the narrow
scheduler from their 2.0 netlists as ``fas_slice_spare`` and
``fas_sched_spare``, and the top through its whole flow on the sources with
the counters and the version cells as ``fas_top_spare``. It is built by one
``make signoff`` from a clean checkout::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=8

which builds the three levels with their spares and signs off
``fas_slice-spare``, ``fas_sched-spare`` and ``fas_top-spare``. The second
command adds the maps of spare and version cells to ``build/handoff`` and
checks them against the routed DEFs. ``make signoff RELEASE=2.0``, ``1.1``
and ``1.0`` build and check the earlier releases. A clean build of 2.0 at
c7fea68, the commit that brought the 2.1 flow, gave the DEF, SPEF and GDS
files of signoff-06 byte for byte at all three levels, the top's netlists
included, and so did the same clone brought to f14b758. Release 2.0 signed
off again on that build as released: SIGNOFF PASS at ``fas_slice`` (29
checks), ``fas_sched_narrow`` (29) and ``fas_top-narrow`` (31), with
``lock`` and ``record`` passing at every level, and every one of our own
scripts passing, in 60 minutes (run rebuild-02).

What changed
~~~~~~~~~~~~

==============================================  ==================================================
Item                                            Release 2.1
==============================================  ==================================================
spare groups                                    18 RVT cells a group in two adjacent rows, 2.114
                                                um2, every input on the group's own tie-low net
                                                and every output open; placed by
                                                ``flow/common/spares.tcl`` after global placement
                                                in the partitions and after the placement's repair
                                                at the top, as columns at 15 um in every channel
                                                under 15 um, on a grid of 30 um tiles, and
                                                wherever a cell is still over 23 um from a group:
                                                25, 14 and 79 groups (spare-01)
version cells                                   ``ID[7:0]`` from eight tie cells in the register
                                                slave (``eco/version/rtl.patch`` on the patched
                                                copy of the sources), each with a tie of the other
                                                polarity beside it (``version_partner_<b>``), kept
                                                by synthesis and layout
levels                                          ``fas_slice_spare`` and ``fas_sched_spare`` from
                                                the 2.0 partitions' netlists, and the top variant
                                                ``fas_top_spare`` through its whole flow, with
                                                their settings in ``flow/*_spare``
sign-off configurations                         ``signoff/fas_slice_spare.toml``,
                                                ``signoff/fas_sched_spare.toml`` and
                                                ``signoff/fas_top_spare.toml``
                                                (``fas_slice-spare``, ``fas_sched-spare`` and
                                                ``fas_top-spare``)
top, global routing                             a ``BUFx12f`` behind any driver other than a
                                                buffer of a net over its limit
                                                (``flow/fas_top/groute.tcl``), where the first 2.1
                                                top ran the full electrical repair (spare-01); the
                                                2.0 and 1.0 tops have no such net
clock trunk                                     the global routes are read once, for each group's
                                                difference from the placement's estimate, and the
                                                rounds of pads run on the corrected estimate
                                                (``balance_calibrated_once``, spare-01)
own checks                                      ``scripts/check_spares.py`` and
                                                ``scripts/check_version.py`` on the placed levels
                                                in CI and on the routed ones in ``make signoff``,
                                                with cases in ``tests/cases/spares`` and
                                                ``version``; flat timing, the scan shift check and
                                                the floorplan check count the spare flops apart;
                                                the design targets read the hold buffer and SLVT
                                                shares with and without spares
stand-alone hand-off constraints                ``flow/constraints/handoff_spare`` (handoff-05)
hand-off                                        the maps ``spares_fas_slice.tsv``,
                                                ``spares_fas_sched.tsv``, ``spares_fas_top.tsv``
                                                and ``version_cells.tsv``, checked against the
                                                routed DEFs by ``make handoff-maps-check``
documents                                       specification (spare cells, measured power),
                                                integration notes (section Metal-only changes on
                                                this base), clock distribution report, design
                                                review rows S1 to S14 and these notes at 2.1
==============================================  ==================================================

Sign-off
~~~~~~~~

The record of 2.1 is run signoff-08: ``make signoff THREADS=8
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of 99a6dd8, on
the layouts that run spare-01 had built in the same clone from b8e377e
(99a6dd8 adds only the stand-alone constraints of handoff-05), in 48
minutes:

====================  ============  ======  ==========  ==========  ==========
Level                 Verdict       Checks  Setup, SS   Hold, FF    Power, TT
====================  ============  ======  ==========  ==========  ==========
``fas_slice-spare``   SIGNOFF PASS  28      +0.056 ns   +0.013 ns   35.3 mW
``fas_sched-spare``   SIGNOFF PASS  28      +0.035 ns   +0.015 ns   40.0 mW
``fas_top-spare``     SIGNOFF PASS  30      +0.080 ns   +0.017 ns   198.0 mW
====================  ============  ======  ==========  ==========  ==========

``lock`` passed at every level, and ``frozen``, ``goals`` and ``levels`` at
the top. Every one of our own scripts passed in the same run: the scan
shift of the routed netlists, the four-state reset simulation, flat timing
at SS, TT and FF in both modes and the flat clock limits (flat-06), the
latency windows, the hand-off checks with the constraints of handoff-05,
the spare and version checks on the routed levels, the design targets and
the clock report. CI passed on b3586e6 in 15 minutes and on d02235b, the
commit that holds the record, in 20 minutes beside the release run
(``test: 22 passed, 0 failed``).

Release 2.1 is d02235b, the commit that holds this record and these
documents. Its release run, signoff-09, ran the first command above on a
clean clone of it, beside the checkout, in 47 minutes: SIGNOFF PASS at
``fas_slice-spare``, ``fas_sched-spare`` and ``fas_top-spare`` with
``lock`` and ``record`` passing at every level, every one of our own
scripts passing, and the layouts of spare-01 byte for byte.

Release 2.1 against 2.0
~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ========================  ========================  ===================
Figure                                          2.0                       2.1                       Runs, 2.0 / 2.1
==============================================  ========================  ========================  ===================
die                                             297.9 x 382.9 um,         the same                  signoff-06 / 08
                                                114,040 um2
power at TT, the block (top's sign-off)         197.9 mW                  198.0 mW                  signoff-06 / 08
power at TT, slice and scheduler                35.4 and 40.0 mW          35.3 and 40.0 mW          signoff-06 / 08
power at TT, the top's own logic                16.3 mW                   16.6 mW                   signoff-06 / 08
leakage, slice, scheduler and top's own         536, 662 and 5.3 uW       539, 664 and 6.6 uW       signoff-06 / 08
wirelength, slice, scheduler and top's own      227,513, 110,879 and      226,987, 109,968 and      signoff-06 / 08
                                                717,142 um                734,088 um
worst setup at SS, slice, scheduler, top        +0.058, +0.039 and        +0.056, +0.035 and        signoff-06 / 08
                                                +0.089 ns                 +0.080 ns
worst setup at SS, flat                         +0.028 ns                 +0.024 ns                 flat-05 / flat-06
worst hold at FF, slice, scheduler, top         +0.013, +0.016 and        +0.013, +0.015 and        signoff-06 / 08
                                                +0.009 ns                 +0.017 ns
worst hold, flat, at FF and SS                  +11.5 and +34 ps          +13.3 and +40 ps          flat-05 / flat-06
clock insertion, flat, at SS and FF             394 to 451 ps, 250 to     400 to 464 ps, 257 to     flat-05 / flat-06
                                                295 ps                    293 ps
flat skew at SS, TT and FF                      58, 44 and 45 ps          64, 41 and 36 ps          flat-05 / flat-06
hold buffers, slice, scheduler, top             6.77%, 6.22% and 7.77%    5.61%, 5.83% and 7.80%    signoff-06 / 08
hold buffers, spares left out of the area       (no spares)               5.68%, 5.89% and 8.10%    signoff-08
SLVT cells, slice, scheduler, top               1.55%, 5.75% and 0%       1.99%, 6.52% and 0%       signoff-06 / 08
SLVT cells, spares left out of the count        (no spares)               2.02%, 6.61% and 0%       signoff-08
cells of the top's hold ECO                     56                        72                        signoff-06 /
                                                                                                    spare-01
IR drop, top, VDD and VSS                       1.947% and 1.336%         1.944% and 1.336%         signoff-06 / 08
IR drop, slice and scheduler, worst rail        0.318% and 0.472%         0.303% and 0.472%         signoff-06 / 08
IR drop, both levels added, worst rail          2.406%                    2.402%                    signoff-06 / 08
spare groups, slice, scheduler, top             none                      25, 14 and 79, 193 in     signoff-08
                                                                          the block
spare cells, and their share of cell area       none                      450, 252 and 1,422        signoff-08
                                                                          cells; 1.17%, 1.04% and
                                                                          3.70%
farthest cell from a group                      -                         19.59, 18.36 and 20.83    signoff-08
                                                                          um (limit 25)
farthest cell from a spare flop                 -                         19.03, 18.02 and 20.30    signoff-08
                                                                          um
farthest cell from a spare hold delay           -                         19.53, 18.73 and 20.64    signoff-08
                                                                          um
largest spacing to the nearest group            -                         29.43, 23.74 and 29.43    signoff-08
                                                                          um (limit 30)
neighbour clock tolerance, early and late       11 and 54 ps              18 and 45 ps              flat-05 / flat-06
==============================================  ========================  ========================  ===================

Shares of cell area count the spare cells in the area unless the row says
otherwise. The spare cells do not switch, so the power moves only with the
layout: the slice draws slightly less and the top's own logic 0.3 mW more,
with 2.4% more wire. Leakage grows with the spares, by 1 to 3 uW a level.
The partitions hold fewer hold buffers in their new layouts, and the top
slightly more.

What was re-run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Re-run on 2.1: the layout of every level with its spares (spare-01), the
whole sign-off of every level with the bench, coverage and mutants
(signoff-08), flat timing at SS, TT and FF in both modes, the flat clock
limits and the latency windows (flat-06), the design targets with and
without spares, the scan shift of the routed netlists, the four-state reset
simulation, the clock report, the stand-alone constraints and the hand-off
checks (handoff-05), and the spare and version checks. The bundle currents
were summed again from the IR analysis of signoff-08.

Not re-run: the Murphi models of the scheduler, whose protocol is
unchanged; the two mutant proofs of mutants-01; the counters' unit benches,
which CI runs; and the latency windows at TT, as in earlier releases. Not
tried yet: a route to a spare's output and a metal-only ECO on this base.

Known weaknesses of 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Those of 2.0, 1.1 and 1.0 below stand, except that a neighbour's clock may
now come 18 ps early (flat-06), more than the 11 ps of 2.0 and the 13 ps of
1.1. These come with the spares:

========================================================  ===================================================
Weakness                                                  Figure and where it is recorded
========================================================  ===================================================
the scheduler's booking path lost some margin             +24.4 ps extracted against +28.0 ps in 2.0
                                                          (spare-01), and the worst flat setup, +24.4 ps at
                                                          SS (flat-06); design review S13
the top's registers later than the trunk asks             29 to 34 ps after the slices at SS against 18 ps,
                                                          their branch read 44.7 ps later on the global
                                                          routes than estimated (spare-01)
a larger flat skew at SS                                  64 ps against 58 ps, the top's registers being the
                                                          latest sinks (flat-06, flat-05)
more cells in the top's hold ECO                          72 against 56, nearly all on the credit intake
                                                          (spare-01)
a smaller tolerance of neighbouring clocks, late side     45 ps against 54 ps, set by ``ahb_hrdata[23]`` at
                                                          FF; the cause is not traced (flat-06)
spare flops far from the top's registers                  54 of 158 lie 188.1 to 197.5 um from the nearest
                                                          one (spare-01, design review S7)
the top's spares above the plan's share                   3.70% of its standard-cell area against about 2%
                                                          (signoff-08, design review S10)
no spare output routed, no metal-only ECO made            not tried on this base (spare-01, design review
                                                          S11)
groups under the top's tightest routing                   19 of the 40 gcell edges over capacity after global
                                                          routing at x = 281.58 to 282.15 um (spare-01,
                                                          design review S12)
``ID`` reads as in 2.0                                    0x46415301; its low byte is in version cells from
                                                          2.1 on
========================================================  ===================================================

Release 2.0
-----------

Release 2.0 is the function of release 1.1, the 1.0 sources with the plane
frame counters, on a die of 297.864 x 382.860 um instead of 353.322 x
382.860 um, 15.7% less area. The RTL, the bench, the slices and the
scheduler's netlist are those of 1.1. The scheduler is laid out anew in a
tall outline (``fas_sched_narrow``, 44.98 x 152.01 um), and the top's whole
flow runs again on the patched sources, from synthesis to its hold ECO, as
``fas_top-narrow``. Every top pin keeps its 1.1 edge, layer and order, and
the east and west pins their heights. It is built by one ``make signoff``
from a clean checkout::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=8

which builds the four slices as in 1.1, the narrow scheduler and the narrow
top, and signs off ``fas_slice``, ``fas_sched_narrow`` and
``fas_top-narrow``. ``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` build
and check the earlier releases, whose layouts a build after these changes
gives byte for byte; on such a build, release 1.1 was signed off again as
released, SIGNOFF PASS at all three levels with ``record`` against 1.1's
figures (run rebuild-01).

What changed
~~~~~~~~~~~~

==============================================  ==================================================
Item                                            Release 2.0
==============================================  ==================================================
scheduler                                       ``fas_sched_narrow``: the 1.1 netlist, register
                                                files upright in two columns facing one 8 um
                                                channel, descriptor and decision pins opposite
                                                their slices (sched-narrow-01); its own sign-off
                                                name and locked limits, with a die-area goal of
                                                6,850 um2
top floorplan                                   channel beside the scheduler 9.7 um, crossbar
                                                column 50 um, die 297.864 x 382.860 um
                                                (narrow-01)
top pins                                        placed from a plan of the released 1.1 top
                                                (``flow/fas_top_narrow/pin_plan.tsv``), which the
                                                floorplan check holds every pin to
clock trunk                                     the top's registers below two roots, the branch
                                                balance read on global routes, the top's
                                                registers one pad later than the partitions
                                                (narrow-02)
hold ECO                                        17 ps of margin, where the 1.0 top keeps 12
sign-off configurations                         ``signoff/fas_sched_narrow.toml``,
                                                ``signoff/fas_top_narrow.toml``
                                                (``fas_top-narrow``, die-area goal 114,041 um2)
stand-alone hand-off constraints                ``flow/constraints/handoff_narrow`` (handoff-04)
own checks                                      the flat clock check also holds setup and the
                                                10 ps hold margin of every SS and FF session
documents                                       specification (narrow outline, Die cost),
                                                integration notes, clock distribution report
                                                tables and design review at 2.0
==============================================  ==================================================

Sign-off
~~~~~~~~

The record of 2.0 is run signoff-06: ``make signoff ... SIGNOFF_ARGS=--record``
on a clean clone of fdb995d beside the project's checkout, in 64 minutes:

======================  ============  ======  ==========  ==========  ==========
Level                   Verdict       Checks  Setup, SS   Hold, FF    Power, TT
======================  ============  ======  ==========  ==========  ==========
``fas_slice``           SIGNOFF PASS  28      +0.058 ns   +0.013 ns   35.4 mW
``fas_sched_narrow``    SIGNOFF PASS  28      +0.039 ns   +0.016 ns   40.0 mW
``fas_top-narrow``      SIGNOFF PASS  30      +0.089 ns   +0.009 ns   197.9 mW
======================  ============  ======  ==========  ==========  ==========

``lock`` passed at every level, ``goals`` and ``frozen`` at the top, and
every one of our own scripts passed in the same run.

Release 2.0 is commit 0dd275b, which holds that record. The first command
above ran on a clean clone of it beside the project's checkout, with an
empty build folder, in 50 minutes (run signoff-07): SIGNOFF PASS at
``fas_slice`` (29 checks), ``fas_sched_narrow`` (29) and ``fas_top-narrow``
(31), with ``lock`` and ``record`` passing at every level and ``goals`` and
``frozen`` at the top, every one of our own scripts passing, and the layouts
of signoff-06 byte for byte. CI passed on fdb995d, the commit that
signoff-06 built, in 15 minutes; 0dd275b adds only records, documents and
pictures to it.

Release 2.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ========================  ========================  ===================
Figure                                          1.1                       2.0                       Runs, 1.1 / 2.0
==============================================  ========================  ========================  ===================
die                                             353.3 x 382.9 um,         297.9 x 382.9 um,         signoff-04 /
                                                135,273 um2               114,040 um2               signoff-06
power at TT, the block (top's sign-off)         198.2 mW                  197.9 mW                  signoff-04 / 06
power at TT, the top's own logic                16.6 mW                   16.3 mW                   signoff-04 / 06
wirelength, the top's own (sign-off)            832,261 um                717,142 um                signoff-04 / 06
wirelength, the scheduler                       101,457 um                110,879 um                signoff-04 / 06
worst setup at SS, top (sign-off)               +0.087 ns                 +0.089 ns                 signoff-04 / 06
worst setup at SS, flat                         +0.026 ns                 +0.028 ns                 flat-04 / flat-05
worst hold at FF, top (sign-off)                +0.012 ns                 +0.009 ns                 signoff-04 / 06
worst hold, flat, at FF and SS                  +11.5 and +38 ps          +11.5 and +34 ps          flat-04 / flat-05
clock insertion, flat, at SS                    357 to 431 ps             394 to 451 ps             flat-04 / flat-05
flat skew at SS, TT and FF                      74, 56 and 49 ps          58, 44 and 45 ps          flat-04 / flat-05
hold buffers, scheduler and top                 5.15% and 3.89%           6.22% and 7.77%           signoff-04 / 06
SLVT cells, scheduler and top                   3.65% and 0%              5.75% and 0%              signoff-04 / 06
IR drop, top, VDD and VSS                       1.947% and 1.587%         1.947% and 1.336%         signoff-04 / 06
IR drop, both levels added, worst rail          2.415%                    2.406%                    signoff-04 / 06
M9 supply bundles, VDD and VSS                  7 and 6                   6 and 5                   signoff-06
channels between partitions                     3.00 to 6.02 um           3.00 to 9.71 um           signoff-04 / 06
crossbar column                                 72 um                     50 um                     narrow-01
top's own cells in its region outside the       7.7%                      10.8%                     die-02
partitions
==============================================  ========================  ========================  ===================

The slice is the same layout in both. The top's own logic draws slightly
less, and its wires are shorter, on the narrower die, while the taller
scheduler's wires are longer. The hold buffers of the top rose with the
clock trunk of the narrow outline (design review R31), and the top's own
cells fill a larger share of a smaller region, with decap still most of it.

What was re-run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Re-run on 2.0: the whole sign-off of every level, the bench with its
coverage and mutants included (signoff-06 and signoff-07), flat timing at
SS, TT and FF in both modes, the flat clock limits and the latency windows
(flat-05), the design targets, the scan shift of the routed netlists, the
four-state reset simulation, the clock report, and the hand-off constraints
and view checks (handoff-04). The bundle currents were summed again for
2.0 and, for the first time, for 1.1.

Not re-run: the slice's layout, which is byte for byte that of 1.1; the
Murphi models of the scheduler, whose protocol is unchanged; the two mutant
proofs of mutants-01; the counters' unit benches, which CI runs; and the
latency windows at TT, as in 1.0 and 1.1.

Known weaknesses of 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.1 and 1.0 below stand, and these come with the narrow outline:

========================================================  ===================================================
Weakness                                                  Figure and where it is recorded
========================================================  ===================================================
more hold buffers in the top                              7.77% of its cell area against 3.89% in 1.1
                                                          (signoff-06)
a smaller tolerance of neighbouring clocks, early side    11 ps against 13 ps in 1.1 (flat-05, flat-04)
the crossbar column departs from the plan                 50 um, where the plan allowed 54 um only without
                                                          overflow; 0.5% of the die above 100% at global
                                                          routing (narrow-01, design review R32)
the scheduler's pin plan types in the top's geometry      the spans line up within 0.06 um today; no check
                                                          would see a change (design review R34)
the ECO's hold margin covers a gap between the top's      5.3 ps on the credit inputs at FF (narrow-02)
own timing and the flat reading
``duplicates`` pairs the narrow scheduler's macro and     15 and 7 lines, kept apart so that the 1.1
pin scripts with the 1.1 ones                             scheduler's inputs stay as released
========================================================  ===================================================

Release 1.1
-----------

Release 1.1 is release 1.0 with the per-plane frame counters
``PLANE_FRAMES[0..7]`` (offsets 0x0C0 to 0x0DC) added to the register map of
the top, as a functional ECO on the routed 1.0 top. Each counts the frames
whose first beat left its plane port; 1.0 reads zero at those offsets, and
every other register, port, pin and the outline are as in 1.0. It is built
by one ``make signoff`` from a clean checkout::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=8

which builds the four slices and the scheduler as in 1.0, the 1.0 top with
its hold ECO as the start of the ECO, and then the ECO stage ``8_counters``,
and signs off the slice, the scheduler and ``fas_top-counters``.
``make signoff RELEASE=1.0`` builds and checks release 1.0 instead, and
``make signoff-fas_top`` signs off the 1.0 top with its own configuration.

What changed
~~~~~~~~~~~~

==============================================  ==================================================
Item                                            Release 1.1
==============================================  ==================================================
RTL and bench                                   ``eco/counters/rtl.patch`` and ``tb.patch``,
                                                applied by make to a copy of ``rtl/`` and ``tb/``
                                                in ``build/counters/src``; ``rtl/`` and ``tb/``
                                                are those of 1.0
unit benches                                    wrap and latency of the counters
                                                (``make counters-units``), each seen failing on a
                                                bad input in ``tests/cases/``
layout                                          ECO stage ``8_counters`` on the routed 1.0 top
                                                (``flow/fas_top/counters.tcl``, with
                                                ``scripts/eco_cones.py``): 2,226 cells added
                                                (272 flops, 320 repair and hold buffers, 8 clock
                                                buffers), 372 removed, 52.1 mm of wire on the new
                                                and touched nets
partitions                                      not touched: their DEF files are those of a build
                                                of the 1.0 commit byte for byte, and so are their
                                                GDS files once the GDS dates are zeroed
sign-off configuration                          ``signoff/fas_top_counters.toml``
                                                (``fas_top-counters``) with ``frozen`` against the
                                                1.0 top and goals on the cells added and the die
                                                area
stand-alone hand-off constraints                ``flow/constraints/handoff_counters`` (handoff-03)
GDS                                             every level's GDS dates are zeroed, so a build
                                                repeats byte for byte
documents                                       the interface specification, specification,
                                                integration notes, clock distribution report,
                                                design review and reference model describe 1.1
==============================================  ==================================================

Sign-off
~~~~~~~~

The record of 1.1 is run signoff-04: ``make signoff ... SIGNOFF_ARGS=--record``
on a clean clone of da708a3, with the top's record run again on the same
build at 37d78e2 after its die-area goal, whose bounds had been rounded
wrongly, was mended:

==================  ============  ======  ==========  ==========  ==========
Level               Verdict       Checks  Setup, SS   Hold, FF    Power, TT
==================  ============  ======  ==========  ==========  ==========
slice               SIGNOFF PASS  28      +0.058 ns   +0.013 ns   35.4 mW
scheduler           SIGNOFF PASS  28      +0.035 ns   +0.015 ns   40.0 mW
fas_top-counters    SIGNOFF PASS  30      +0.087 ns   +0.012 ns   198.2 mW
==================  ============  ======  ==========  ==========  ==========

``lock`` and ``frozen`` passed, and every one of our own scripts passed in
the same run (signoff-04).

Release 1.1 is commit bea8757, which holds that record. The first command
above ran on a clean clone of it beside the project's checkout, with an
empty build folder, in 71 minutes (run signoff-05): SIGNOFF PASS at the
slice (29 checks), the scheduler (29) and ``fas_top-counters`` (31), with
``lock`` and ``record`` passing at every level and ``frozen`` and ``goals``
at the top, every one of our own scripts passing, and the layouts of
signoff-04 byte for byte.

What was re-run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Re-run on 1.1, in the runs named: the bench's twelve runs and the unit
benches on the patched sources, coverage and mutants of the patched top, the
whole sign-off of every level (signoff-04), flat timing at SS, TT and FF in
both modes, the flat clock limits and the latency windows (flat-04), the
design targets, the scan shift of the routed netlists with the new chain
lengths, the four-state reset simulation of the patched RTL, the clock report
(printed again in the clock distribution report), the equivalence of the ECO
netlist with the patched RTL, and the hand-off constraints and view checks
(handoff-03).

Not re-run: the partitions' own layout experiments, whose results the 1.1
build reproduces byte for byte; the bundle currents of the integration notes
(signoff-01 of 1.0); the latency windows at TT, as in 1.0; the Murphi models
of the scheduler, which the change does not touch; and the two mutant proofs
of mutants-01. The 1.0 top, whose configuration and constraints are
unchanged, was signed off again on the 1.1 build with ``make signoff-fas_top
SIGNOFF_ARGS=--release``: SIGNOFF PASS, 31 checks, ``record`` against 1.0's
figures passing (signoff-05).

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.0 below stand, with the tolerance of neighbouring clocks now 12 ps
early and 49 ps late (flat-04), and these come with the ECO:

========================================================  ===================================================
Weakness                                                  Figure and where it is recorded
========================================================  ===================================================
the counters wrap only in a unit bench                    preload of a counter by the bench; the top-level
                                                          bench cannot reach 2^32 frames
no mutant fell in the counters' own lines                 their checks rest on coverage (100%) and on the
                                                          unit benches' bad inputs
``ID`` reads the same in 1.0 and 1.1                      software tells the releases apart only by traffic
the slice's early latency window shrank                   52 ps against 58 in 1.0 (flat-04)
========================================================  ===================================================

Release 1.0
-----------

Release 1.0 is the FAS block as the chip's integration receives it: the
frozen RTL of every level, its bench, the layout of the four slice copies,
the scheduler and the top to GDS with the top's hold ECO, the constraints of
both modes, the stand-alone hand-off constraints, the flow and sign-off
configuration, and the documents. The version number stands in ``VERSION``.
It is built by one ``make signoff`` from a clean checkout of the release
commit::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=8

The second command gathers the views in ``build/handoff`` (GDS, LEF,
Liberty at SS, TT and FF, every level's netlist and SPEF, the constraints of
both modes with and without the sign-off installation) and checks them.

Sign-off
~~~~~~~~

Release 1.0 is commit f51cfa0. The repository holds no tags: this line and
the README name the release by its commit. The command above ran on a clean
checkout of it with an empty build folder (run signoff-03):

==========  ============  ======  ==========  ==========  ==========
Level       Verdict       Checks  Setup, SS   Hold, FF    Power, TT
==========  ============  ======  ==========  ==========  ==========
slice       SIGNOFF PASS  28      +0.058 ns   +0.013 ns   35.4 mW
scheduler   SIGNOFF PASS  28      +0.035 ns   +0.015 ns   40.0 mW
top         SIGNOFF PASS  30      +0.089 ns   +0.012 ns   197.7 mW
==========  ============  ======  ==========  ==========  ==========

Every figure lies within 2% of the record of signoff-02, the first clean
build, whose layouts the release build gave again byte for byte. Our own
scripts passed in the same run: scan shift through every chain of the routed
netlists, the four-state reset simulation, flat timing at SS, TT and FF in
both modes (flat-03), the flat clock limits, the design targets, the latency
windows (latency-02), the clock report and the hand-off checks
(handoff-02).

Design targets
~~~~~~~~~~~~~~

Every target of the specification is met in the release build. The main
figures, each from the run named:

=======================================  ===========================  =================================
Target                                   Limit                        Release 1.0
=======================================  ===========================  =================================
setup at SS, flat                        slack at least 0             +0.026 ns (flat-03)
hold at SS and FF, flat, both modes      10 ps (closure margin)       +38 ps at SS, +11.5 ps at FF
clock insertion, flat                    at most 595 ps               429 ps at SS
clock skew, flat                         at most 100 ps               72 ps at SS, 49 ps at FF
hold buffers, each level                 under 10% of cell area       6.8%, 5.2%, 4.1%
SLVT cells, each level                   at most 35%                  1.6%, 3.7%, 0%
channels between partitions              at most 10 um                3.0 to 6.0 um
static IR drop, levels added             at most 3% a rail            2.415% (scheduler and top, VDD)
host beats a cycle, four ports           at least 3.67                3.676
decisions a cycle                        at least 1.0                 1.000
=======================================  ===========================  =================================

Pending rows
~~~~~~~~~~~~

``signoff/pending`` is empty: no check of the sign-off command is open at
any level.

Known weaknesses
~~~~~~~~~~~~~~~~

========================================================  ===================================================
Weakness                                                  Figure and where it is recorded
========================================================  ===================================================
SRAM timing and power rest on the kit's typical-only      10% derate on their arcs; power at the
views                                                     specification's estimates (4 and 2 mW a macro)
crosstalk is not analysed                                 the 10 ps closure margin is kept for it
                                                          (specification, Hold closure)
a neighbour's clock may come only 12 ps early             host inputs at FF (latency-02); every input's
                                                          minimum budget is 0
the slice's tree is over its first share                  174 to 218 ps and 44 ps below its pin; share
                                                          now 240 and 45 ps (route-10)
scheduler IR drop close to its share                      0.468% of 0.5% (signoff-02)
supply current on one bundle                              198 mA on the ``VSS`` bundle at x = 101.08 um
                                                          by sign-off's model (integration notes)
IR analysis takes the M9 bundles as ideal supplies        the chip's grid above them is not in the 3%
seven mutants survive                                     listed with reasons in the design review; two
                                                          proofs gave no answer (mutants-01)
reconvergence credit in the hand-off constraints'         14.9 to 57.8 ps on outputs; without it outputs
outputs                                                   still meet (handoff-01)
register files have no layout in the kit                  empty cells in the GDS
``ahb_hreadyout`` is low while the block alone is reset   unlike AHB-Lite's rule (integration notes)
========================================================  ===================================================
