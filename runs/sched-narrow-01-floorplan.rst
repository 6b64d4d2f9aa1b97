sched-narrow-01: the scheduler in the narrow outline
=====================================================

The narrow scheduler (``fas_sched_narrow``) is the netlist of the 1.1
scheduler laid out in the tall outline of the specification's section
"Derivative: the narrow outline (release 2.0)". The die is 44.982 x
152.010 um (6,837.7 um2) with a core of 42.822 x 149.850 um, and the
synthesized cells and macros fill 55.93% of the core at the start (56.74%
with taps). All steps ran with ``make -f tools/tools.mk STEP-fas_sched_narrow
THREADS=8``.

Floorplan
---------

The five register files stand upright in two columns against the east and
north core edges, with an 8.02 um channel between them, as the design
review asks in N1. The west column is in MY and the east column in R0, so
every pin edge faces the channel. Banks 0 and 1 form the lower pair
(y = 53.5 to 87.1 um) and banks 2 and 3 the upper pair (88.2 to 121.8 um),
so all four credit files lie within 68.3 um, as N3 asks. The sequence file
tops the east column and is flush with the core's north edge, its pins
facing the open rows above bank 2. The block takes 24.7 um of the core
width and 97.4 um of its height, and leaves a band of rows about 17 um wide
along the west edge and a full-width region of 52 um at the south end.

We put the block in the north-east corner for the data flow. The descriptor
and decision pins on the west edge keep rows beside them over the whole
height, the credit ports on the east edge face the register files that they
fill, and the south edge, with the clock, the weights, reset and scan, meets
only standard cells. The R0 macros keep their pins midway between M5 tracks
(``clear_of_tracks``). Where that would push the east column past the core
edge, the column steps back one M5 pitch, so it stands 46 nm inside the
edge, less than a site. A soft placement blockage covers the whole channel.
The partition grid is the one of the 1.1 scheduler, with M5 straps every 1.8
um crossing the files' M4 supply bars.

Each slice's descriptor and decision pins take the 14.3 um span that faces
that slice's own pins when the scheduler stands at mid-height of the slice
column (y = 115.4 um in a 382.86 um top). ``u_slice1`` and ``u_slice2`` get
the span right opposite their pins, at 25.8 to 40.1 um and 111.9 to 126.2 um.
The pins of ``u_slice0`` and ``u_slice3`` lie beyond the scheduler's ends,
so theirs take 0 to 14.3 um and 137.7 to 152.0 um. The credit ports keep
their eighths of the east edge, plane 0 to the south, and the south edge
keeps the clock at its middle (x = 22.48 um). The floorplan check holds the
four spans as shares of the edge.

Placement
---------

The credit loop (credit file ``rclk`` to the debit's ``write_data``) and the
booking path (every end in ``u_book``) were reported as path groups of their
own, on ``2_place.odb`` of both outlines, with ideal clocks at SS::

    narrow: credit_loop  g_bank[1] rclk -> g_bank[3].u_bank.write_data[57]  slack 130.6 ps
    narrow: booking      u_book.plane_excess[21] -> u_book.continues[3]     slack  56.8 ps
    1.1:    credit_loop  g_bank[0] rclk -> g_bank[0].u_bank.write_data[62]  slack  96.9 ps
    1.1:    booking      u_book.plane_excess[21] -> u_book.continues[3]     slack  58.7 ps

Neither fails. The credit loop is longer in the tall outline, and its slack
at placement is bought with cell sizes. Its worst path at placement runs
from the lower pair through the choice logic at the south end and up the
west band to bank 3, some 118 um from cell to cell against 84 um in 1.1.
Before any repair, at global placement, that group stood at -101.5 ps
against -42.7 ps, 59 ps worse, where the design review foresaw some 85 ps
for a column of 138 um. Repair then started further behind (-266 ps at
``g_bank[2].u_bank.write_mask[60]`` against -106 ps) and left 11.3% SLVT
cells against 5.2%. The booking path lost 2 ps and the issue to booking hop
5 ps (60.3 against 65.6 ps). Global routing of the placement came to 140,410
um against 132,092 um, with 23 gcell edges one track over the derated
capacity (each with free tracks) and a tightest spot of 103% at x = 22, y =
32 um, in the south region.

Routing and sign-off
--------------------

Clock tree, global and detailed routing, fill and extraction ran as for the
1.1 scheduler. Detailed routing ended with no violation, the routed netlist
is equivalent to the RTL, and the CI pieces pass. The tree is some 20 ps
slower, since the clock pin at the south edge now feeds a 152 um column:
insertion at SS without derates is 150.7 to 180.4 ps against 131.4 to 157.6
ps. The latest pins are the register files'. The ends that missed hold
before repair, nearly all of them register file inputs, missed by 12.4 ps at
the median against 7.8 ps, and hold repair put in 317 more buffers.

==============================  ================  ================
Figure                          1.1 (signoff-05)  sched-narrow-01
==============================  ================  ================
die, um                         82.134 x 82.350   44.982 x 152.010
die area, um2                   6,763.7           6,837.7
start utilization               55.97%            55.93%
placement WNS, SS               +59 ps            +57 ps
credit loop at placement        +96.9 ps          +130.6 ps
booking path at placement       +58.7 ps          +56.8 ps
credit loop, extracted          +71.1 ps          +82.7 ps
booking path, extracted         +25.7 ps          +28.0 ps
cells (taps and fill out)       18,567            19,092
final utilization               65.2%             65.8%
hold buffers                    1,641 (5.15%)     1,958 (6.22%)
SLVT cells                      3.7%              5.8%
wirelength, sign-off            101,457 um        110,879 um
setup, sign-off (SS)            +35.0 ps          +38.9 ps
hold, sign-off (FF / SS)        +15.0 / +20.7 ps  +15.6 / +19.9 ps
IR drop, VDD / VSS              0.468 / 0.410%    0.459 / 0.472%
DRC, router and sign-off        0                 0
==============================  ================  ================

The two extracted path figures are the flow's, at SS with the routed
parasitics. The worst IR drop is again at the sequence file (VSS, 3.31 mV at
x = 39.7, y = 136.8 um), 0.028 points inside the share of 0.5%. It runs on
28 M6 supply pins per net, where 1.1 had 15.

The whole sign-off, ``signoff run signoff/fas_sched_narrow.toml``, passed
every check but ``record`` on its first run, which found no row for the new
name in ``runs/signoff.csv``. A run with ``--record`` wrote the 17 figures
of ``fas_sched_narrow`` there, and a plain run after it compared them and
ended SIGNOFF PASS::

    PASS  ir           2 of 2 items passed, 562 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fas_sched_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The top has not been placed around this outline, so the channel to the
slices and the 20 ps of extra insertion are untested there. The register
file timing rests on their typical-only views, and the drop is read with
ideal supplies on the partition's own M6 pins, as for 1.1.
