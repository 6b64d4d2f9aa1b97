credit-02: release 2.4 laid out, the scheduler and the top
==========================================================

Release 2.4 changes the scheduler's RTL and the version byte in the top's
slave, so both were laid out again with the 2.3 flow, as the levels
``fas_sched_credit`` and ``fas_top_credit``, by ``make layout RELEASE=2.4
THREADS=8`` in the checkout. The slice is 2.3's level ``fas_slice_fix``: it
was built again in the same run and came out byte for byte as in the 2.3
release run (signoff-13), its routed DEF, GDS, netlist, SPEF, LEF and
Liberty views alike. A whole layout of the two levels takes about five
minutes here.

Scheduler outline
-----------------

The mend adds 16.1 um2 of cells. In 2.3's core of 42.822 x 149.850 um the
scheduler would start at 56.55%, past the half point that its floorplan
rules allow. At 56% the core would need 151.47 um of height and the die
6,910 um2, past the outline's goal of 6,850 um2. One row more keeps the core
width of 2.0 to 2.3 and the top's die, and starts at 56.45% in a die of
44.982 x 152.280 um, 6,849.9 um2 (``CORE_HEIGHT`` in
``flow/fas_sched_credit/config.mk``). The pin script places the pins from
the die's height, so they move with its middle.

Clock trunk of the top
----------------------

The first top stopped in global routing::

    Limit miss at clock_pad_u_sched_816940/A: clock_split16929 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    [ERROR ODB-0368] Attempt to change master of dont_touch instance clock_split16929

The split's net drives the north and south sub-splits, the scheduler's
branch and both register roots, the east one across the scheduler. M7 runs
north and south only, and the router took the net's east-west legs round
the scheduler's south end, 43 um of them on M2. The pads at its end saw up
to 427 ps of slew at SS (2.3: 197 ps), over the limit of 320 ps, and the
stage's limit repair tried to size the trunk's own BUFx12f. With M6 for
every trunk net, the south branch came out 12 ps after the north one and
the balance took 25 pads, so that the partitions' mean arrivals spread
from 434 to 454 ps at SS. With M6 for the split's net alone
(``split_layers`` in ``flow/fas_top_credit/settings.tcl``, read by the
common trunk script), the pads on that net see 85 to 164 ps, the balance
takes 19 pads (2.3: 16) and the mean arrivals are:

==========  ==========  ==========
Group       SS, ps      FF, ps
==========  ==========  ==========
registers   438.8       273.4
u_sched     422.5       260.7
u_slice0    413.5       263.9
u_slice2    426.2       260.8
==========  ==========  ==========

In 2.3 the partitions stood at 411.9 to 417.9 ps at SS. Global routing of
the top left 8 gcell edges over the derated capacity, 14 after repair, all
with free tracks (2.3: 9). The other top variants keep M7 alone, so their
layouts do not change.

Results
-------

Figures of the flow's own extraction, setup at SS and hold at FF:

====================  =========  ===========  =============  ==========  ===
Level                 Setup      Hold         Hold cells     SLVT cells  DRC
====================  =========  ===========  =============  ==========  ===
``fas_slice_fix``     +0.034 ns  at sign-off  5.68% of area  2.2%        0
``fas_sched_credit``  +0.014 ns  +0.014 ns    4.92% of area  5.4%        0
``fas_top_credit``    +0.065 ns  +0.017 ns    7.46% of area  0%          0
====================  =========  ===========  =============  ==========  ===

Before its hold ECO the top met hold at FF by 5.9 ps, under the 10 ps
closure margin; the ECO added 46 cells (2.3: 100). The scheduler's worst
setup path is the booking path, as in 2.3 (+0.022 ns there). The stand-alone
constraints of the new top are in ``flow/constraints/handoff_credit``
(handoff-08).

Not checked here: the figures above are the flow's; sign-off's are in the
record run signoff-14.
