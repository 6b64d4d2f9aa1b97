spare-01: spare cells and version cells at every level
=======================================================

Release 2.1 is release 2.0 with spare groups at every level and the low
byte of ``ID`` in tie cells. The layouts of record were built in a clean
clone of b8e377e (``make layout RELEASE=2.1 THREADS=8``), and are those that
signoff-08 signed off. The 2.1 layouts built on the way, at c7fea68,
0342b60 and df478ac, are called the first layouts below. The function,
bench, outlines, pins, macro places, grid and clock structure are those of
2.0.

Placement of the groups
-----------------------

``flow/common/spares.tcl`` places each group as two rows of 18 RVT cells
(2.114 um2) with its own tie-low cell on every input. The partitions place
their groups after global placement, the top after its placement's
electrical repair, so that the grid also covers the repeaters of the long
wires. Each place is found by query: a column at 15 um down every channel
under 15 um wide (between two facing blocks with nothing between them, or
between a block and the core's edge), then the free place nearest the
centre of every tile of at most 30 um that holds standard cells, then a
group wherever a cell is still over 23 um from one::

    fas_slice_spare  spares: 25 groups (12 in channels, 13 on the grid, 0 to reach the rest), 52.9 um2
    fas_sched_spare  spares: 14 groups (6 in channels, 7 on the grid, 1 to reach the rest), 29.6 um2
    fas_top_spare    spares: 79 groups (37 in channels, 42 on the grid, 0 to reach the rest), 167.0 um2, 8 version cells

The spare check on the routed layouts (``scripts/check_spares.py``):

=========================================  ==============  ==============  ==============
Figure                                     Slice           Scheduler       Top
=========================================  ==============  ==============  ==============
groups                                     25              14              79
spare cells                                450             252             1,422
spare area                                 52.852 um2      29.597 um2      167.014 um2
share of the standard-cell area            1.17%           1.04%           3.70%
farthest cell from a group                 19.59 um        18.36 um        20.83 um
farthest cell from a spare flop            19.03 um        18.02 um        20.30 um
farthest cell from a spare hold delay      19.53 um        18.73 um        20.64 um
largest spacing to the nearest group       29.43 um        23.74 um        29.43 um
=========================================  ==============  ==============  ==============

The limits are 25 um to a cell and 30 um between groups. The top's channel
beside the scheduler holds 10 groups and its west strip, between the die's
edge and the slice column, 27. The top's share is nearly twice the plan's
2%, because the west strip (5.4 um wide, 2,156 hold buffers and 1,084 input
buffers in the first layouts) takes a group every 15 um over 370 um and the
crossbar's groups cover a column only 50 um wide.

How the rules came to be
------------------------

===============================================  ==============================================
First layouts                                    Change
===============================================  ==============================================
a grid over every tile of the top: 86 groups,    tiles without standard cells get none, and the
18 of them in the 3 um gaps between slices       top's groups follow its repair: 60 groups
one column at 30 um in each channel: at most     a column at 15 um in each channel under 15 um,
three groups in a 60 x 60 um window of the west  the west strip included
strip, two for 2,124 of its cells
a pair of SRAMs with a third between them taken  no channel across a block
as a channel: three redundant groups
channels up to 30 um: six groups down the        channels under 15 um only
scheduler's logic west of its register files
===============================================  ==============================================

Hazards at placement
--------------------

Ties. Synthesis keeps the eight version cells (``set_dont_touch`` on the
cells, see the tools' README), and the version check traces each read-data
bit to its own cell in the synthesized netlist. The layout keeps the version
cells and their nets from the placement stage on, and the spare gates, ties
and tie nets from their placement on. Repair left every group's tie-low net
as it was (``RSZ-9918``, in every repair of every level: 25, 14 and 79
constant outputs "left so"), and the spare check finds every input on its
own group's tie net after routing.

Equivalence. The partitions' netlists with spare flops prove equal to the
RTL after global placement (CI) and after routing::

    fas_slice_spare  Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one)
    fas_sched_spare  Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one)

Sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks of every level, which
run the bench on the final netlists from random and all-ones starts with the
spare flops' outputs unknown, are those of signoff-08. The four-state reset
simulation of the 2.1 RTL, with the version cells, ends with every output
known from cycle 7.

The scheduler's credit loop and booking path, reported as path groups of
their own as in sched-narrow-01 (placement with ideal clocks at SS, and
extracted)::

    layout                                        credit loop         booking path
                                                  placed  extracted   placed  extracted
    2.0 (fas_sched_narrow)                        +130.6  +82.7       +56.8   +28.0
    2.1 first, 11 groups, 3 in the files' channel +118.0  +58.0       +54.6   +18.3
    2.1 second, 18 groups, 6 of them down the     +116.5  +39.5       +56.9   +19.1
      logic west of the files
    2.1 spare-01, 14 groups, 6 in the channel     +149.6  +84.3       +61.6   +24.4

Groups down the logic west of the register files cost the loop 43 ps;
without them it has the margin of 2.0 again. The booking path keeps 3.6 ps
less than in 2.0.

The channel beside the scheduler. Global routing of the top left 47 gcell
edges one track over their adjusted capacity (2.0: 60), every one with free
tracks, 13 of them in the channel before repair and none after it (2.0: 10
and none); the tightest spot is 104% at (253.1, 123.1) um (2.0: 107%).

Electrical repair on the global routes
--------------------------------------

In the first 2.1 top one net into the scheduler (``u_sched/credit5_limit[7]``)
was over its limit after global routing, and its driver was an inverter.
The flow sized up only buffers, so the full repair ran, which buffers every
net into or over a partition: 22,778 buffers and 18,900 cells resized
(32,718 to 56,271 cells, setup -40 ps at global routing). Such a driver now
gets a BUFx12f behind it (``flow/fas_top/groute.tcl``)::

    Limit miss at u_sched/credit5_limit[7]: BUFx12f_ASAP7_75t_R after _20246_ (INVx1_ASAP7_75t_R) on _06319_

The 2.0 and 1.0 tops had no such net and build as before (rebuild-02).

The clock trunk and the hold ECO
--------------------------------

The trunk's balance pads each branch until every group's mean arrival is
level at SS, reading the global routes after each round (as in 2.0). In the
first 2.1 tops it ended after three rounds with ``u_slice2`` and
``u_slice3`` 24 ps after the other slices: routing again after each round
moved branches that got no pad by up to 25 ps, more than a pad (18 ps), and
only earlier groups are ever padded::

    Clock trunk: round 2, registers 439.3 registers_west 448.8 u_sched 429.6 u_slice0 428.1 u_slice1 427.9 u_slice2 452.0 u_slice3 451.5
    Clock trunk: 24 pad buffers

That top took 1,251 hold buffers at global routing (443 in the first 2.1
top), 9.47% of its area in hold buffers after its ECO (9.83% without the
spares, against the limit of 10%), and 76 ps of flat skew at SS. Two fixes
were tried:

==============================================  ================================================
Balance                                         Result
==============================================  ================================================
the target follows the latest branch            did not converge: every round's routes moved
                                                some branch later again, and after 12 rounds
                                                the trunk stood at 582 ps at SS; the stage
                                                stopped
the global routes read once, for each group's   one round; on the global routes the slices lie
difference from the placement's estimate, and   within 5 ps of each other (426.5 to 431.1 ps)
the rounds on the placement's estimate plus     and the scheduler at 432.5 ps; 7.69% in hold
that difference (``balance_calibrated_once``)   buffers at global routing, as in 2.0
==============================================  ================================================

The second is the 2.1 top's (``flow/fas_top_spare/settings.tcl``)::

    Clock trunk: global routes against placement, registers +44.7 registers_west +26.4 u_sched +31.2 u_slice0 +15.0 u_slice1 +15.2 u_slice2 -31.6 u_slice3 -31.9
    Clock trunk: ss registers arrival 460.3 ps
    Clock trunk: ss u_sched arrival 432.5 ps
    Clock trunk: ss u_slice0 arrival 426.5 ps
    Clock trunk: ss u_slice2 arrival 431.1 ps

The top's registers stand 29 to 34 ps after the slices, against the 18 ps
that ``register_lead`` asks for: the registers' branch, which gets the pads
of the lead, was read 44.7 ps later on the routes than on the placement's
estimate.

The hold ECO ran as in 2.0 on sign-off's parasitics, with the spares
already placed, and added 72 cells (56 in 2.0); its frozen table passed in
signoff-08::

    before  hold_ss_worst_ns 0.0466  setup_ss_worst_ns 0.0833  hold_ff_worst_ns 0.0102
    after   hold_ss_worst_ns 0.0571  setup_ss_worst_ns 0.0831  hold_ff_worst_ns 0.0176
    cells_added 72  drc_violations 0  antenna_violations 0

Not checked here
----------------

No route to a spare's output has been tried, and no metal-only ECO has been
made on this base. Sign-off's figures are those of signoff-08.
