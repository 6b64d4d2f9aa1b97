fas_top-06: top placement on the placed partitions' views
==========================================================

The top was placed against views written from the placements of
partitions-04: the slice at 185.598 x 90.180 um with every signal pin on M4,
and the scheduler at 81.918 x 82.080 um. The views come from placed
partitions with ideal clocks, so their clock-to-output arcs hold no tree
latency. They will be written again once the partitions have trees and
routing. Timing is at SS with scan flops, 5% OCV and 35 ps of setup
uncertainty, with ideal clocks.

Outline
-------

The die follows from the partitions, as in fas_top-03: 5.4 um at the west
edge, the slice, 6 um to the scheduler, the scheduler and the 72 um crossbar
column across, and the slice column of 4 x 90.18 + 3 x 3 = 369.72 um with
5.4 um at each end up the die.

==========================  ==================  ==================
Figure                      fas_top-05          fas_top-06
==========================  ==================  ==================
die, um                     353.214 x 382.860   353.106 x 382.860
core, um                    351.054 x 380.700   350.946 x 380.700
start (partitions counted)  56.92%              56.95%
partition pins off track    570 of 3,160        0 of 3,160
top cells after placement   32,767              33,452
WNS at SS, ns               +0.090              +0.109
TNS at SS, ns               0                   0
==========================  ==================  ==================

The aspect is 0.92. Every partition pin now lies on the top's tracks, the
mirrored slices included, because the slice has no pin on M6 left::

    u_slice0: 0 of 0 pins on x tracks, 681 of 681 on y tracks
    u_sched: 80 of 80 pins on x tracks, 356 of 356 on y tracks

Of the 33,452 cells, some 16,600 are the synthesized netlist's (16,769 after
synthesis), 3,878 are port buffers, 12,485 are repeaters that timing-driven
placement put on the beat buses and 455 come from design repair. The locked
cell count of 28,000 is judged on the synthesized netlist, but the placed
count is already above it.

Timing
------

The worst path is still a counter of the register slave, built as a ripple
chain of some 28 OR and AND gates::

    u_ahb.packets[3][31]$_SDFFE_PP0P_/D   1098.8  990.3  108.5 (MET)
    u_ahb.frames[3][31]$_SDFFE_PP0P_/D    1099.8  978.9  120.9 (MET)
    u_crossbar.plane_data[1960]$_SDFF_PP0_/D  1090.9  965.8  125.1 (MET)

Paths between partitions have far more room now that the scan ports take
900 ps. The longest scan hop, from ``u_slice3`` to the scheduler, arrives at
488 ps with 532 ps to spare, where fas_top-02 missed it by 62 ps on budget
views. The worst slice input is ``host_eop`` with 203 ps.

Floorplan check
---------------

``scripts/check_floorplan.py`` now reads the router's abstracts (which write
two spaces after ``RECT``, so the old pattern found no pin and stopped on an
empty list) and holds the top to its own rules: the partitions fixed, their
orientations, the slice column, channels of at most 10 um, partition pins on
the top's tracks, pin sides, signals on M1 to M7 with supplies up to M9, and
four chains traced from ``scan_in[i]`` through each partition's own
``scan_in[i]`` and ``scan_out[i]`` in the order ``u_slice0`` to ``u_slice3``,
``u_sched``, then the top's flops to ``scan_out[i]``. It passed::

    channel u_slice1 to u_sched: 6.02 um
    channel u_slice2 to u_slice3: 3.04 um
    scan chains [1036, 1035, 1035, 1035] flops, each through u_slice0 u_slice1 u_slice2 u_slice3 u_sched
    check_floorplan: 0 failures

It failed on two edited copies of the placed DEF. With ``u_slice1`` turned
from FS to N::

    FAIL partition u_slice1 is N, not MX (FS)
    FAIL u_slice1 (N) has 681 of 681 pin shapes off track, such as beat_data[0] on M4

With chain 3 rewired so that the synchronizer's first stage is its last
flop::

    FAIL scan chain 3 ends on the synchronizer stage u_reset.u_sync.first_stage$_DFF_P_

Early sign-off
--------------

``signoff run --early`` on ``build/fas_top/2_place.def``, with the views
above as the partitions' LEF and Liberty, ended SIGNOFF PARTIAL in 2 min
33 s: lock, placement (taps), exceptions, constrained and sdc passed in both
modes. The configuration needed no change.

Not checked
-----------

Hold (the fast corner is loaded only after the tree), the clock trunk and
branch balance, global routing and IR drop were not run on this placement.
The views carry no clock tree, so the partitions' clock-to-output arcs are
short by their tree latency.
