FAS integration notes
=====================

The FAS is delivered as one hard block of 297.864 x 382.860 um, placed four
times in the fabric chip. Each copy takes four 200G host ports on its west
edge and drives eight 100G planes on its east edge, with one clock, one
reset, scan and a management slave on its south edge. The behaviour at every
port is given in the interface specification. These notes cover what the
chip around the block must provide and what it gets.

Release 2.4 is release 2.3 with one defect of the scheduler mended: a head
that waits for credit keeps its destination's returns while other slices'
heads are refused at a plane's horizon. The scheduler and the top were laid
out again with the 2.3 flow, in the same outline, with the same pins and
supply bundles; the slice is 2.3's layout (section Changes for release
2.4). Its figures are given where they differ from 2.3's.

Release 2.3 is release 2.2's function with four defects mended: a frame
no longer closes before its timeout, the management slave completes an ERROR
response that a reset of the block would have cut short, a plane booked to
its horizon is shared among the slices that want it, and the flat timing
check judges the parasitics that it reads. Its RTL changes in the slice and
the scheduler, so every level was laid out again with the 2.1 flow, in the
same outline, with the same pins and supply bundles (section Changes for
release 2.3). Its figures are given where they differ from 2.2's.

Release 2.2 is release 2.1 with one register more, ``STATUS``, whose bit 0
records that the slave refused a transfer, and with version 0x02 in ``ID``.
It was made in metal and vias alone by rewiring spare cells of the 2.1 top
(section Metal-only change of release 2.2). Its cells and their places,
pins, outline and supply bundles are those of 2.1, and so are its
partitions. The chip around each copy stays as it is for 2.1 (section
Changes for release 2.2).

Release 2.1 is release 2.0 with spare cells at every level and the version
byte of ``ID`` in metal-programmable cells, so that a later fix can be made
in metal and vias alone (section Metal-only changes on this base). The
block's function, pins, outline, supply bundles and behaviour are those of
2.0, and the chip around each copy stays as it is for 2.0, except that its
clock must now meet the block's new mean latency (section Changes for
release 2.1).

Release 2.0, the narrow outline, is the function of release 1.1 on a
narrower die. It has the same RTL, registers, ports and behaviour. The
scheduler partition was laid out again from the same netlist in a tall
outline, the crossbar column was narrowed, and the top's whole flow was
redone.

Figures are those of release 2.1, from its record run signoff-08 on the
layouts of run spare-01 and from its flat timing (run flat-06), unless
another run is named. Where release 2.0 differs, its figure (signoff-06,
flat-05) is given beside it. The section on the changes for release 2.0
gives those of 1.1. Release 2.2 has the cells of 2.1 in the same places,
and the sections on it give its own figures where they differ.

Changes for release 2.4
-----------------------

The chip's floorplan around each copy stays as it is for release 2.3. The
slice's layout is 2.3's, and the scheduler's and the top's mask layers
change. The neighbours' clock must meet the new mean latency and tolerance
below (section Clock), which are later by 16 ps and wider early by 7 ps.
The chains keep 2.3's lengths. Management software sees ``ID`` 0x46415304
and one change of behaviour, stated in the interface specification
(Scheduler): a head refused for credit keeps other slices' heads for its
destination waiting until it is decided, so it is decided within a bound
set by the returns of its plane, and a head kept waiting this way counts
that bound and the bound of 512 cycles from the decision of the last head
that it waited for.

==================================  ============================  ============================
Item                                Release 2.3                   Release 2.4
==================================  ============================  ============================
footprint, pins and supply bundles  as in release 2.0             the same
mean clock latency at SS, TT, FF    428, 329 and 273 ps           444, 339 and 280 ps
neighbour clock tolerance           11 ps early, 29 ps late       18 ps early, 25 ps late
``ID``                              0x46415303                    0x46415304
registers                           the map of 2.2                the same
scan chains                         9,429 to 9,435 flops, every   the same
                                    chain inverting
layers changed                      every layer, a new layout     every layer of the scheduler
                                                                  and the top
hand-off views                      maps of the spare and         the same, from the new layout
                                    version cells
==================================  ============================  ============================

The latencies and tolerance are those of flat-10, the chains those of the
scan shift check in signoff-14.

Changes for release 2.3
-----------------------

The chip's floorplan around each copy stays as it is for release 2.2, but
every mask layer of the block changes, since every level was laid out
again. The neighbours' clock must meet the new mean latency and the smaller
early tolerance below (section Clock), and the chip's test patterns must
follow the new chain lengths. Management software sees ``ID`` 0x46415303 and
the three changes of behaviour, each stated in the interface specification:
a frame's timeout now always counts from its last packet's ``eop``, a
transfer refused in cycle *F* + 3 of a reset gets its whole ERROR response,
and a head refused for a plane booked to its horizon is decided within 512
cycles of its first refusal.

==================================  ============================  ============================
Item                                Release 2.2                   Release 2.3
==================================  ============================  ============================
footprint, pins and supply bundles  as in release 2.0             the same
mean clock latency at SS, TT, FF    445, 342 and 284 ps           428, 329 and 273 ps
neighbour clock tolerance           18 ps early, 28 ps late       11 ps early, 29 ps late
``ID``                              0x46415302                    0x46415303
registers                           the map of 2.1 and            the same
                                    ``STATUS``
scan chains                         9,421 to 9,427 flops,         9,429 to 9,435 flops, every
                                    chain 1 not inverting         chain inverting
layers changed                      V1 to V6 and M2 to M6 of the  every layer, a new layout
                                    top
hand-off views                      the 2.2 maps and tables       maps of the spare and version
                                                                  cells, as for 2.1
==================================  ============================  ============================

The latencies and tolerance are those of flat-08, the chains those of the
scan shift check in signoff-12.

Changes for release 2.2
-----------------------

The chip's logic and floorplan around each copy stay as they are for
release 2.1. Management software can read the new flag, and the chip's test
patterns must follow the new length and inversion of chain 1. In the block
only the top's V1 to V6 and M2 to M6 change, so a metal-only turn of the
chip needs new masks of those layers alone.

==================================  ============================  ============================
Item                                Release 2.1                   Release 2.2
==================================  ============================  ============================
footprint, pins and supply bundles  as in release 2.0             the same
mean clock latency at SS, TT, FF    445, 342 and 284 ps           the same
neighbour clock tolerance           18 ps early, 28 ps late       the same (18 and 28 ps)
                                    (published as 45 ps late in
                                    flat-06)
power, TT, bench workload           198.0 mW                      198.0 mW
``ID``                              0x46415301                    0x46415302
registers                           the map of release 1.1        ``STATUS`` added at 0x0E0
chain 1                             9,425 flops, inverting        9,426 flops, not inverting
layers changed                      every layer, a new layout     V1 to V6 and M2 to M6 of the
                                                                  top
hand-off views                      with maps of the spare and    the top's spare map with the
                                    version cells                 used cells, the version map
                                                                  at 0x02, and tables of the
                                                                  scan chains and of the
                                                                  changed GDS layers
==================================  ============================  ============================

The latencies and tolerance are those of flat-07, which measured 2.1 again
the same way (section Clock), and the power that of signoff-10, against
signoff-08 for 2.1. The pins, outline and
layers are those of the frozen check and the stream XOR in run status-01,
and the chains those of its scan shift check (section Scan). No
interface's clock tolerance falls below its 2.1 figure (design review E1).

Changes for release 2.1
-----------------------

The chip's logic and floorplan around each copy stay as they are for
release 2.0. Only the clock changes: the neighbours' clock must arrive at
the new mean latency below, within the new tolerance (section Clock).

==================================  ============================  ============================
Item                                Release 2.0                   Release 2.1
==================================  ============================  ============================
footprint, pins and supply bundles  as in the next section          the same
mean clock latency at SS, TT, FF    426, 327 and 270 ps           445, 342 and 284 ps
neighbour clock tolerance           11 ps early, 54 ps late       18 ps early, 45 ps late
power, TT, bench workload           197.9 mW                      198.0 mW
``ID``                              0x46415301                    0x46415301, its low byte in
                                                                  version cells
hand-off views                      as listed under Hand-off      with maps of the spare and
                                    views                         version cells
==================================  ============================  ============================

The latencies are those of flat-06 and flat-05, and the power that of
signoff-08 and signoff-06.

Changes for release 2.0
-----------------------

The chip's logic around each copy stays as it is for release 1.1. Its
floorplan must change as follows.

===========================  ==========================  ==========================
Item                         Release 1.1                 Release 2.0
===========================  ==========================  ==========================
footprint, um                353.322 x 382.860           297.864 x 382.860
``clk`` (M7), x              195.088 um                  196.496 um
``scan_*`` and ``rst_n``, x  197.1 to 215.1 um           198.25 to 209.68 um
``ahb_*``, x                 217.1 to 351.3 um           210.90 to 295.84 um
``VDD`` bundles on M9        7, at 26.08 + 50 k um       6, at 26.08 + 50 k um
``VSS`` bundles on M9        6, at 51.08 + 50 k um       5, at 51.08 + 50 k um
mean clock latency at SS     415 ps                      426 ps
neighbour clock tolerance    13 ps early, 49 ps late     11 ps early, 54 ps late
===========================  ==========================  ==========================

Places are in um from the block's south-west corner. Every pin keeps the
edge, layer and order that it has in release 1.1, and the east and west pins
keep their 1.1 heights exactly. Only the south pins move along their edge.
Those east of the clock keep their 1.1 order at 0.633 of their 1.1 spacing
(run narrow-02). The supply bundles keep their 50 um pitch and their 16 um
patches, and the block has one bundle of each net fewer. The latencies at TT
and FF are given under Clock and the bundle currents under Power and supply
pins.

Four copies on the chip
-----------------------

The copies share nothing inside the block. Each needs its own neighbours,
its own select on the management bus and its own reset if it is to be reset
alone. The clock may be common, but each copy's ``clk`` pin must be fed so
that its latency window (Clock, below) lines up with its neighbours.

============================  =================  ===================
Item                          One copy           Four copies
============================  =================  ===================
host ports (MAC)              4                  16
plane and credit ports        8 of each          32 of each
AHB-Lite slave (4 KB window)  1                  4
scan chains                   4                  16
area                          0.1140 mm²         0.4562 mm²
power, TT, bench workload     198.0 mW           792 mW
supply current, TT            283 mA             1.13 A
============================  =================  ===================

The power is sign-off's figure for the bench's workload (run signoff-08),
with the SRAMs at the specification's estimates. In release 2.0 a copy took
197.9 mW (signoff-06), and in release 1.1 0.1353 mm² and 198.2 mW
(signoff-04), and the supply current rounds to the same 283 mA in all
three.

Pins
----

The pins below are read from the block's abstract (``fas_top.lef`` of run
narrow-02). The 2.1 abstract has the same 3,941 signal pins on the same
edges and layers (the hand-off's pin check in signoff-08), and release 1.1
has them too (run handoff-03). Pins of one layer are at least two tracks apart.

=====  =====  ===================  ==================================
Edge   Pins   Layers               Smallest pitch between pins
=====  =====  ===================  ==================================
west   1,088  M4 (686), M6 (402)   0.096 um on M4, 0.128 um on M6
east   2,736  M4 (1,584), M6       0.096 um on M4, 0.128 um on M6
              (1,152)
south  117    M5 (65), M7 (52)     0.096 um on M5, 0.128 um on M7
north  none
=====  =====  ===================  ==================================

Pin shapes are 0.084 um deep on M4 and M5 and 0.070 um on M6 and M7
(0.069 um in 1.1). The chip's wires meet them at the block's edge.

=======================================  =====  =================  ========================================
Ports                                    Edge   Span, um           Neighbour
=======================================  =====  =================  ========================================
``host0_*`` (272 pins)                   west   8.2 to 67.4        MAC, one block away
``host1_*``                              west   101.4 to 160.6     MAC
``host2_*``                              west   222.2 to 281.4     MAC
``host3_*``                              west   315.4 to 374.7     MAC
``planeP_*`` (324), ``creditP_*`` (18)   east   band *P* of 47.9   plane adapter *P* at the die edge, the
                                                from the south     credit port beside its plane
``clk``                                  south  196.50 (M7)        chip clock
``scan_*``, ``rst_n``                    south  198.25 to 209.68   chip scan controller and reset
``ahb_*``                                south  210.90 to 295.84   management fabric, across the die
=======================================  =====  =================  ========================================

The west and east spans are those of release 1.1. On the south edge 1.1 had
``clk`` at 195.09 um, ``scan_*`` and ``rst_n`` from 197.1 to 215.1 um and
``ahb_*`` from 217.1 to 351.3 um.

Every output is driven from a flip-flop, except ``scan_out`` in shift mode.
The AHB address and write data bits that the map does not decode
(``ahb_haddr[31:12]``, ``ahb_hwdata[31:10]``) and ``ahb_htrans[0]`` are
pins that drive nothing.

Clock
-----

``clk`` is the only clock. It runs at 850 MHz (1176 ps) in functional mode
and at up to 100 MHz in scan shift. There is no asynchronous domain and no
clock output. Inside the block a trunk on M7 carries it to the partitions and
the top's own registers, as the clock distribution report describes. In
release 2.0 the top's registers hang below two roots, west and east of the
scheduler's east edge, and are balanced one pad (18 ps at SS) later than the
partitions (run narrow-02). In release 2.1 the balance corrects the
placement's estimate once by the global routes, and the top's registers
stand 29 to 34 ps after the slices at SS (run spare-01), which moves the
mean latency below.

The port budgets below count from the mean arrival of ``clk`` at the top's
own registers, not from the ``clk`` pin. The chip must therefore deliver the
clock of every neighbouring register so that it arrives at the same time as
that mean, within the tolerance below. Any difference comes straight out of
the budget on that side.

=================  ==========================  ===========================  ================
Corner             Mean latency, ``clk`` pin   Every register and SRAM      Insertion limit
                   to the top's registers      clock pin
=================  ==========================  ===========================  ================
SS, 0.63 V, 100 C  444 ps (2.3: 428 ps)        399 to 459 ps (2.3: 385 to   595 ps
                                               451 ps)
TT, 0.7 V, 25 C    339 ps (2.3: 329 ps)        305 to 353 ps (2.3: 292 to
                                               342 ps)
FF, 0.77 V, 0 C    280 ps (2.3: 273 ps)        252 to 293 ps (2.3: 242 to
                                               284 ps)
=================  ==========================  ===========================  ================

A neighbour's clock may arrive up to 18 ps before and 25 ps after the mean
latency above, at every corner, in release 2.4 (run flat-10). The early side
is set by the hold of ``credit3_limit[7]`` into the credit intake at FF, and
the late side by the plane outputs at FF. Release 2.3 allows 11 ps before
and 29 ps after its mean, set early by ``host1_data[38]`` into ``u_slice1``
(run flat-08). Releases 2.1 and 2.2 allow 18 ps before and 28 ps after their mean (run flat-07).
Until flat-07 the window counted the ports from the one register that the
constraints take as reference, and gave an output path the clock path that
its register shares with that register, which no neighbour's clock shares.
The late side of 2.1 was published so as 45 ps (flat-06), and that of 2.0
as 54 ps with 11 ps early (flat-05).

The latencies are read flat through both levels from the routed layout,
with extracted parasitics and without derates (run flat-10, flat-08 for
2.3). The top's own registers lie within 17 ps of the mean at SS (23 ps in
2.3). The slices' registers, those of the host ports among them, arrive up
to 45 ps before it (43 ps in 2.3), which the slices' timing views carry
into the top's sign-off. The flat skew is 60, 48 and 41 ps at SS, TT and FF
(65, 49 and 42 ps in 2.3). The insertion limit applies to the block alone,
from its ``clk`` pin.

The tolerance comes from the latency windows, which move the clock of each
group of registers until a path fails. A neighbour whose clock comes early
takes the time from the hold margin of the block's input registers, because
every input's minimum budget is 0. The host and credit inputs set the early
side at 18 ps (``host1_dest[0]`` and ``credit2_limit[0]``, both at FF), and
the plane outputs the late side at 28 ps (``plane0_header[7]`` at FF). By
interface, with the figures of 2.1 and 2.0 as first published:

==========  ==============  ==============  ================  ================
Ports       2.2 and 2.1     2.2 and 2.1     2.1, flat-06      2.0, flat-05
            early           late            early, late       early, late
==========  ==============  ==============  ================  ================
host        18 ps           48 ps           18, 56 ps         11, 56 ps
plane       207 ps          28 ps           249, 54 ps        219, 54 ps
credit      18 ps           36 ps           18, 62 ps         11, 65 ps
AHB         43 ps           37 ps           43, 45 ps         17, 54 ps
scan        56 ps           76 ps           56, 85 ps         44, 73 ps
==========  ==============  ==============  ================  ================

In release 2.4 the classes allow, early and late, host 26 and 38 ps, plane
208 and 25 ps, credit 18 and 33 ps, AHB 43 and 39 ps and scan 47 and 57 ps
(flat-10). 2.1 and 2.2 agree to 0.1 ps in every class (flat-07), and the new path from
``ahb_hwdata[0]`` into the status flag keeps more than the 43 ps of the AHB
inputs (design review E1). In release 1.1 the host ports had 13 and 87 ps,
the planes 246 and 49 ps, the credit ports 14 and 65 ps, AHB 14 and 68 ps
and scan 35 and 173 ps (flat-04), measured the earlier way.

Port budgets
------------

Each budget is the part of the 1176 ps cycle that the outside may use. An
input budget is the latest arrival at the pin after the mean clock arrival,
and an output budget is the time the neighbour needs after the pin. The
minimum is 0 ps for every port, so a neighbour must not change an input
before the mean clock arrival, and the block holds its outputs until then.

==========================================  =======  =======  ==============================
Ports                                       Input    Output   Reason
==========================================  =======  =======  ==============================
``hostN_*`` in, ``hostN_ready``             530 ps   530 ps   the MAC is one block away
``planeP_*`` (``restart`` included)                  590 ps   adapters at the die edge
``creditP_*`` in                            470 ps
``creditP_ready``                                    590 ps   goes to the plane's adapter
``ahb_*``                                   640 ps   640 ps   the fabric is across the die
``scan_*`` in shift mode                    5000 ps  5000 ps  half the shift period
``scan_*`` in functional mode               100 ps   100 ps   held by the scan controller
==========================================  =======  =======  ==============================

The block's constraints take every input as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. A neighbour that
drives more weakly or loads more heavily takes the difference from its own
share. ``rst_n`` is asynchronous and has no budget. ``scan_en`` is held at 0
in functional mode.

Reset
-----

``rst_n`` is active low and may rise and fall at any time. It enters a
two-flop synchronizer inside the block, and the block's reset follows a fixed
number of cycles later, so ``clk`` must run through reset. ``rst_n`` must stay
low across at least two rising edges of ``clk``. Counting from edge *E*, the
first at which the synchronizer samples ``rst_n`` high, and edge *F*, the
first at which it samples it low, the ports change as follows. The interface
specification gives the full rules.

======================================================================  ==========
Event                                                                   Cycle
======================================================================  ==========
``hostN_ready`` and ``ahb_hreadyout`` high                              *E* + 6
``planeP_restart`` low, ``creditP_ready`` high                          *E* + 22
every ready output low but the one below, ``planeP_restart`` high       *F* + 5
``ahb_hreadyout`` low after the ERROR of a transfer refused in *F* + 3  *F* + 6
======================================================================  ==========

The block can be reset alone while the MACs, adapters and management fabric
keep running. It then behaves as follows.

* Every ready output falls before the logic enters reset, so no port takes a
  transfer while the logic behind it is in reset.
* Every packet and frame in progress is dropped, and each host starts its
  next packet with ``sop``.
* Every register returns to its reset value, counters and configuration
  included, and software must write the timeout and plane weights again.
* Sequence numbers, credit limits and consumed counts restart from zero.

Restart of the planes
~~~~~~~~~~~~~~~~~~~~~

Because the scheduler forgets its credits and sequence numbers, each plane
adapter and the egress behind it must start again with it. ``planeP_restart``
is high through reset and for a fixed number of cycles after the host ports
become ready. While it is high, the adapter must:

* drop any frame that it has partly received,
* zero its count of beats received for every destination,
* withdraw any credit return that it holds,
* tell the egress to expect sequence number 0 next for every destination.

``creditP_ready`` stays low until ``planeP_restart`` falls. The adapter then
sends its limits afresh, counted from zero, and both ends agree without the
adapter being reset.

Management slave in reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hreadyout`` is low while the FAS alone is in reset, because the slave
must not take a transfer then. Note that the AHB-Lite protocol expects a slave
to hold ``hreadyout`` high while the bus itself is in reset. A transfer that
meets the reset waits and is not taken until the ports are ready, so the
management fabric's bus is held for that time. A transfer whose data phase
meets the reset completes after it with OKAY and has no effect, and a read
then returns zero. A transfer in the first cycle after reset ends sees the
registers at their reset values. Other slaves on a shared bus are not
affected as long as the bus only looks at the selected slave's
``hreadyout``.

Registers
---------

The slave decodes ``ahb_haddr[11:0]`` in the 4 KB window that the chip's
decoder selects with ``ahb_hsel``. Only 32-bit word transfers are legal.
Writes have no wait state and reads one. The interface specification gives
the fields, the reset values and the responses (section Management slave
(AHB-Lite)).

============  ===================  ====  ==========================================
Offset        Register             Type  Contents
============  ===================  ====  ==========================================
0x000         ``ID``               RO    0x46415304 (earlier releases above)
0x004         ``CONFIG``           RO    contexts, slices and planes
0x010         ``TIMEOUT``          RW    frame timeout in cycles, reset 64
0x020 + 4P    ``WEIGHT[P]``        RW    weight of plane *P*, reset 0
0x080 + 4N    ``PACKETS[N]``       RO    packets accepted on host port *N*
0x090 + 4N    ``ERRORS[N]``        RO    packets dropped on host port *N*
0x0A0 + 4N    ``FRAMES[N]``        RO    frames closed in slice *N*
0x0B0         ``DECISIONS``        RO    decisions made
0x0B4         ``REFUSALS``         RO    heads refused
0x0B8         ``BACKLOG``          RO    descriptors waiting, a byte per slice
0x0C0 + 4P    ``PLANE_FRAMES[P]``  RO    frames sent on plane *P* (release 1.1)
0x0E0         ``STATUS``           W1C   bit 0 ``BUS_ERROR``, a transfer was
                                         refused (release 2.2)
============  ===================  ====  ==========================================

Unlisted offsets below 0x100 read as zero, and offsets from 0x100 up get an
ERROR response. Every register returns to its reset value when the block is
reset, so software must write ``TIMEOUT`` and the weights again after it.

``PLANE_FRAMES[P]`` is new in release 1.1. It counts the frames that have
left plane port *P* since reset. Like the other counters it is 32 bits wide
and wraps, so software that keeps a total takes the difference of two reads
modulo 2\ :sup:`32` and reads more often than the counter can wrap. A plane
carries at most one frame every 8 cycles, which gives at least 40 s at
850 MHz. A 1.0 block reads zero at 0x0C0 to 0x0DC. Releases 2.0 and 2.1
have the register map of 1.1, and apart from this register they behave as
release 1.0 at every port.

``STATUS`` is new in release 2.2. Every ERROR response of the slave sets
its bit 0, ``BUS_ERROR``, and a write of 1 to that bit clears it (W1C).
Management software behind a bridge that does not pass ERROR responses on
cannot otherwise tell that a transfer was refused. It can read ``STATUS``
after a series of transfers and write 1 to clear it before the next. A
1.0 to 2.1 block reads zero at 0x0E0. The interface specification gives the
cycle in which a response sets the flag and a write clears it (section
Management slave (AHB-Lite)).

``ID`` reads 0x46415301 in releases 1.0 to 2.1, 0x46415302 in release
2.2, 0x46415303 in release 2.3 and 0x46415304 in release 2.4. From 2.1 on its low byte comes from version cells that a metal-only
release can change (section Version cells).

Credit rules for adapters
-------------------------

* A return carries an absolute limit for one destination on the adapter's
  plane, in beats, modulo 256. It is the number of beats for that destination
  that the adapter will have accepted since the last restart.
* A limit never moves backwards, and the limit minus the beats received stays
  within 0 to 255.
* For every destination, some plane's adapter must in time offer credit for
  16 beats, the longest frame. A frame that no plane can take holds back every
  later frame of its slice and, once it has been refused 8 times, other
  slices' heads for its destination that have been refused fewer times. A
  frame that waits for credit is decided within a bound set by the beats that
  its plane returns and how often, and a frame for which one plane keeps
  credit within 512 cycles of its first refusal, or of the decision of the
  last head of another slice for its destination that it waited for
  (interface specification, Scheduler).
* A return is transferred in a cycle in which ``creditP_valid`` and
  ``creditP_ready`` are both high. Returns for one destination take effect in
  the order they were sent, and none is lost.
* In normal operation an adapter sends at most one return every 8 cycles.
  Returns sent faster than that, for example after a restart, are held back
  by ``creditP_ready``. The port takes one in every cycle while its queue of
  4 has room, and the block drains each queue by at least one return every
  8 cycles.
* The block sends a frame on a plane only where the destination's credit
  covers all its beats. A plane receives at most one beat in any two cycles,
  and one frame at a time.

Scan
----

The block has four scan chains, shifted on ``clk`` with ``scan_en`` at 1 at
up to 100 MHz. Chain *i* runs from ``scan_in[i]`` through chain *i* of
``u_slice0`` to ``u_slice3``, then of ``u_sched``, then through the top's own
registers to ``scan_out[i]``. Clock gates inside the block are enabled while
``scan_en`` is high. In functional mode ``scan_en`` must be held at 0.

=====  ==============  ===============  ============  ========  ========  ======
Chain  Each slice      Scheduler        Top's own     Total     Inverted  Ports
=====  ==============  ===============  ============  ========  ========  ======
0      1,873           831              1,104         9,427     yes       ``scan_in[0]``, ``scan_out[0]``
1      1,873           830              1,104         9,426     no        ``scan_in[1]``, ``scan_out[1]``
2      1,873           831              1,103         9,426     no        ``scan_in[2]``, ``scan_out[2]``
3      1,872           830              1,103         9,421     yes       ``scan_in[3]``, ``scan_out[3]``
=====  ==============  ===============  ============  ========  ========  ======

The counts are those of release 2.2, whose ECO stitched the bus error flag,
a spare scan flop, into the top's part of chain 1 (run status-01). In
releases 2.0 and 2.1 that part holds 1,103 flops, chain 1 holds 9,425 and
inverts, and the other chains are as above. Those are the counts that the
layout flow reports when it stitches each level's chains (partitions-04 for
the slice, sched-narrow-01 for the scheduler and narrow-02 for the top), and
the spare scan flops of 2.1 stay out of the chains until a change stitches
one in (signoff-08). In release 1.1 the top's own segments held 1,102,
1,102, 1,108 and 1,101 of the same 4,413 registers (run counters-01), which
made chains of 9,425, 9,424, 9,431 and 9,419 flops. A pattern shifts through
each whole chain in the routed netlists (run status-01 for 2.2, signoff-08
for 2.1, signoff-06 for 2.0 and signoff-04 for 1.1). Flat in mode ``shift``
the block has +1.086 ns of setup at SS and +0.0133 ns of hold at FF
(flat-06), against +1.088 ns and +0.0115 ns in 2.0 (flat-05) and +1.096 ns
and +0.0115 ns in 1.1 (flat-04). The kit's scan flop has only an inverted
output, so a bit is inverted at every flop of a chain, and a bit reaches
``scan_out[i]`` inverted when the chain's length is odd (chains 0, 1 and 3
in releases 2.0 and 2.1, chains 0, 2 and 3 in release 1.1). From release 2.2
on, the hand-off gives each chain's length and inversion in a table for the
test patterns (section Hand-off views).

Power and supply pins
---------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical. Its own
grid runs up to M8, and its supply pins are straps on M9, the kit's top
metal, across the whole core height (1.071 to 381.789 um). The abstract
obstructs M8 and M9 over the whole block, so the chip's M8 and M9 grid stops
at the block's outline and feeds the block from above, through a bump or via
patch on each bundle below.

====  =======================  =====================================  ===============================
Net   Pins on M9               Bundle centres, um from the west edge  Current, TT workload
====  =======================  =====================================  ===============================
VDD   24 straps of 1.6 um, in  26.08 + 50 k, k = 0 to 5               282.8 mA, 47.1 mA a bundle on
      6 bundles of 4 on a                                             average, 108.8 mA at most
      4.8 um step (16 um)
VSS   20 straps, in 5          51.08 + 50 k, k = 0 to 4               282.8 mA, 56.6 mA a bundle on
      bundles of 4                                                    average, 197.9 mA at most
====  =======================  =====================================  ===============================

Release 2.0 has the same straps, and they carried 282.7 mA, 47.1 and 56.5 mA
a bundle on average, and 109.0 and 198.2 mA at most (signoff-06). Release
1.1 had 28 ``VDD`` straps in 7 bundles and 24 ``VSS`` straps in 6, on the
same centres (k up to 6 and 5). They carried 283.1 mA, 40.4 and 47.2 mA a
bundle on average, and 109.0 and 198.2 mA at most (signoff-05).

The bundles stand for the chip's bumps: a 16 um patch on a 50 um pitch,
with ``VSS`` half a pitch from ``VDD``. Along the core height that is 7 or 8
patches a bundle, 48 for ``VDD`` and 40 for ``VSS``, and some 6 to 7 mA a
patch on average. The chip must feed every bundle along its length. A copy
mirrored about its vertical axis has its ``VDD`` centres at 21.78 + 50 k um
and its ``VSS`` centres at 46.78 + 50 k um from its new west edge (27.24 and
52.24 in 1.1), so the chip's bump columns must follow each copy's
orientation.

The bundle currents come from sign-off's IR analysis (signoff-08, signoff-06
for 2.0 and signoff-05 for 1.1), summed over the vias from M8 to each bundle
by ``scripts/bundle_currents.py``, with every M9 strap as an ideal supply.
That analysis takes each partition's current at the middle of its supply
pins, which puts most of the four slices' current on the bundles nearest
the slices' middle, x = 99.3 um: 197.9 mA on the ``VSS`` bundle at
101.08 um and 108.8 and 92.5 mA on the ``VDD`` bundles on either side. The
slices have not moved, so these figures stay within 0.3 mA of those of 1.1.
In silicon the slices draw over their whole area, so the real currents
spread over more bundles. Until the chip's own analysis spreads them, a
patch should be rated for the largest figure, 198 mA over 8 patches, or
25 mA a patch.

The static IR-drop limit of 3% per rail is measured from the bundles and
split as 2.5% in the top and 0.5% in each partition, which is 21 mV in all
at 0.7 V. Sign-off reads 1.944% on ``VDD`` and 1.336% on ``VSS`` in the top
(signoff-08) and at most 0.472% inside a partition (the scheduler's
``VSS``), 2.402% for the worst rail of both levels added, the scheduler's
and the top's ``VDD``. Release 2.0 read 1.947% and 1.336% in the top and
2.406% added (signoff-06), and release 1.1 1.947%, 1.587% and 2.415%
(signoff-04). Drop in the chip's grid above the bundles is not part of that
share. Of the 198.0 mW, the 21 SRAMs take 137.2 mW by sign-off's macro
figures, which include the specification's estimates (137.2 of 197.9 mW in
2.0 and 137.1 of 198.2 mW in 1.1).

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff/`` from the
routed databases, with a ``SHA256SUMS`` file. It builds every level first
where its inputs have changed.

=============================  ===================================================
File                           Contents
=============================  ===================================================
``fas_top.gds``                the block's layout, partitions and cells merged
``fas_top.lef``                abstract with pins, obstructions and supply pins
``fas_top_{ss,tt,ff}.lib``     one timing view per corner, each written in a
                               session of its own
``LEVEL.v``                    the routed gate-level netlist of each level
                               (``fas_top``, ``fas_slice`` and ``fas_sched``)
``LEVEL.spef``                 extracted parasitics of each level, for flat
                               timing with ``read_spef -path`` on each partition
                               instance. ASAP7 has one set of extraction rules,
                               so one file serves every corner.
``fas_top_{func,shift}.sdc``   constraints of the functional and shift modes,
                               as signed off
``fas_top_{func,shift}_``      stand-alone constraints of each mode and corner
``{ss,tt,ff}.sdc``
``spares_LEVEL.tsv``           the spare cells of each level (``fas_slice``,
                               ``fas_sched`` and ``fas_top``), one row a cell
``version_cells.tsv``          the version cells and their partners, with their
                               bits
``scan_chains.tsv``            each whole scan chain's length and inversion, with
                               its flops by level (from release 2.2)
``gds_layers_changed.tsv``     the XOR of the top's stream with that of release
                               2.1, layer by layer (from release 2.2)
``VERSION``                    the release number
=============================  ===================================================

In release 2.0 ``fas_sched.v`` and ``fas_sched.spef`` hold the scheduler in
its narrow layout (run sched-narrow-01), under the names of 1.1. In release
2.1 the partition files hold the slice and the narrow scheduler with their
spare groups, under the same names, and the maps of spare and version cells
are added. In release 2.2 the top's files come from the layout of its ECO,
the partitions' files are those of 2.1, the top's spare map marks the used
cells, and the two tables are added (section Metal-only change of release
2.2).

The signed-off constraints take their port reference from a procedure of the
sign-off installation (``at_mean_arrival``), which picks the top's register
nearest the mean clock arrival. The stand-alone files state the same
reference as a virtual clock (``fclk_ports``, ``sclk_ports``) with the
measured early and late source latency at their corner, and every port delay
as a number, so they need nothing beyond the files. In release 2.1 that
reference is 410.8 to 471.8 ps at SS, early to late (397.5 to 458.1 ps in
2.0, run handoff-05). Timed on the routed block, every port's setup and hold
slack under them equals sign-off's within 0.001 ps in release 2.1 (run
handoff-05, checked in signoff-08), as in 2.0 (handoff-04) and 1.1
(handoff-03). To match sign-off, their output delays take off a
reconvergence credit, 14.8 to 60.3 ps at SS in 2.0 (handoff-04) and 14.8 to
59.2 ps in 1.1, that sign-off gives outputs whose launch register shares
part of the tree with the reference. A neighbour on the chip's own tree
earns no such credit. Without it the outputs still meet (run handoff-04).

``make handoff`` also checks the views as the chip's team will read them. It
times the block's LEF and Liberty at SS and FF inside a wrapper with a
register on every port, clocked at the latencies above, and finds every
port's budget within 20 ps. It also checks that every LEF pin lies on the
edge and layers given above (handoff-05 in signoff-08, and runs handoff-04
and handoff-03). The Liberty views time the SRAMs through the kit's
typical-only models with a 10% derate, so their SRAM arcs are estimates. The
register files have no layout in the kit, so they stay empty cells in the
GDS.

Metal-only changes on this base
-------------------------------

Release 2.1 is a base for later releases that change metal and vias only.
Every level carries groups of spare cells, and the top carries the version
byte of ``ID`` in tie cells with a partner of the other polarity beside each
one. A fix of a few gates, a flop or two, a few hold delays or the version
is then made by rewiring these cells, and every cell of the base stays where
it is. The figures in this section are those of the 2.1 layouts of run
spare-01, as the spare check read them in signoff-08.

Spare groups
~~~~~~~~~~~~

Each group *g* holds the 18 RVT cells below in two adjacent rows, 7.83 um of
row and 2.114 um² in all. Every cell of a group is fixed. Every input of the
group, the flops' clock pins included, is on the group's own tie net
``spare_<g>_low``, which ``spare_<g>_tielo`` drives, and every output is
open. The gates and ties are kept from repair, and the flops stay off the
clock tree and the scan chains until a change uses them. Synthesis and
repair never use ``HB1xp67``, so every cell of that master in the block is a
spare hold delay.

==============================================  =======================  =====================  ====================
Instances                                       Master                   Pins, in to out        Use
==============================================  =======================  =====================  ====================
``spare_<g>_inv0``, ``spare_<g>_inv1``          ``INVx1_ASAP7_75t_R``    A to Y                 inverter
``spare_<g>_buf0``, ``spare_<g>_buf1``          ``BUFx2_ASAP7_75t_R``    A to Y                 buffer
``spare_<g>_delay0``, ``spare_<g>_delay1``      ``HB1xp67_ASAP7_75t_R``  A to Y                 hold delay
``spare_<g>_nand0``, ``spare_<g>_nand1``        ``NAND2x1_ASAP7_75t_R``  A, B to Y              NAND2
``spare_<g>_nor0``, ``spare_<g>_nor1``          ``NOR2x1_ASAP7_75t_R``   A, B to Y              NOR2
``spare_<g>_aoi``                               ``AOI22x1_ASAP7_75t_R``  A1, A2, B1, B2 to Y    AND-OR-invert
``spare_<g>_oai``                               ``OAI22x1_ASAP7_75t_R``  A1, A2, B1, B2 to Y    OR-AND-invert
``spare_<g>_xor``                               ``XOR2x1_ASAP7_75t_R``   A, B to Y              XOR2
``spare_<g>_mux``                               ``AO22x1_ASAP7_75t_R``   A1, A2, B1, B2 to Y    mux
``spare_<g>_flop``                              ``DFFHQx4_ASAP7_75t_R``  CLK, D to Q            flop
``spare_<g>_scan``                              ``SDFHx1_ASAP7_75t_R``   CLK, D, SE, SI to QN   scan flop
``spare_<g>_tiehi``                             ``TIEHIx1_ASAP7_75t_R``  H                      logic 1, open
``spare_<g>_tielo``                             ``TIELOx1_ASAP7_75t_R``  L                      the tie net
==============================================  =======================  =====================  ====================

The mux is an AO22, so a 2:1 mux takes its select on A2 and the inverted
select, from one of the group's inverters, on B2.

Groups stand first in every channel under 15 um wide, between two blocks
that face each other or between a block and the core's edge, as a column at
15 um. Then each tile of a 30 um grid over the core that holds standard
cells but no group gets one at the free place nearest its centre, and more
go wherever a cell is still over 23 um from a group. The spare check then
holds every standard cell to within 25 um of a group, of a spare flop and of
a spare hold delay, and every group to within 30 um of its nearest
neighbour.

=========  ======  =====  ===================  ==============================  ===============
Level      Groups  Cells  In channels, on the  Farthest cell from a group, a   Largest spacing
                          grid, to reach       spare flop, a hold delay        between groups
=========  ======  =====  ===================  ==============================  ===============
slice      25      450    12, 13, 0            19.59, 19.03, 19.53 um          29.43 um
scheduler  14      252    6, 7, 1              18.36, 18.02, 18.73 um          23.74 um
top        79      1,422  37, 42, 0            20.83, 20.30, 20.64 um          29.43 um
=========  ======  =====  ===================  ==============================  ===============

The block therefore carries 4 x 25 + 14 + 79 = 193 groups. In the slice, 12
groups stand in the logic channels of the two SRAM pairs. At the top, 27
stand in the west strip beside the slices (x < 6.48 um) and 10 in the
channel between the slice column and the scheduler.

The groups are sized for a fix of up to 16 gates, 4 flops and 8 hold delays
within one 60 x 60 um region of a level. With two hold delays a group,
that region must hold four groups. Every standard cell of every level lies
in a 60 x 60 um window that holds at least four groups (five in the
scheduler), measured from the groups' centres.

Version cells
~~~~~~~~~~~~~

``ID[7:0]`` reads 0x01 in release 2.1. Each bit *b* comes from a tie cell in
the register slave, ``u_ahb.u_version.gen_bit[b].gen_tie.u_cell``, on a net
of its own into the read mux in front of the bit's read-data flop. Beside
it in the same row, abutting on its east side, is ``version_partner_<b>``, a
tie of the other polarity with its output open. Synthesis keeps the version
cells, layout keeps both the cells and their nets, and all 16 cells are
fixed.

===  =====  ============  ============  =====================
Bit  Value  Version cell  Partner       Version cell at, um
===  =====  ============  ============  =====================
7    0      ``TIELOx1``   ``TIEHIx1``   225.558, 110.160
6    0      ``TIELOx1``   ``TIEHIx1``   225.882, 110.160
5    0      ``TIELOx1``   ``TIEHIx1``   206.118, 103.410
4    0      ``TIELOx1``   ``TIEHIx1``   221.508, 101.520
3    0      ``TIELOx1``   ``TIEHIx1``   205.686, 103.410
2    0      ``TIELOx1``   ``TIEHIx1``   205.146, 103.410
1    0      ``TIELOx1``   ``TIEHIx1``   203.796, 102.870
0    1      ``TIEHIx1``   ``TIELOx1``   205.470, 100.710
===  =====  ============  ============  =====================

Places are the lower-left corners of the cells, from the block's south-west
corner. Every partner lies 0.162 um east of its version cell.

Release 2.3 is a new layout with the same scheme. Its version cells are
synthesized at 0x03, so bits 0 and 1 are tie-high cells with tie-low
partners, and their places are those of the hand-off's
``version_cells.tsv`` (the version check in signoff-12).

Layers
~~~~~~

The cells' pins are on M1, and the router reaches them from M2 through V1.
A metal-only change therefore touches V1 and the layers above it: M2 to M7
and V1 to V6 at the top, and M2 to M6 and V1 to V5 in a partition. The
transistor layers, M1, the power grid and every cell, fill, decap and taps
included, stay as they are. The sign-off of such a release holds its layout
to the base's with a frozen table that keeps ``base_layers`` (the same cells
in the same places, fill included).

Every new connection to a cell pin lands a V1 via on the pin, and the via's
M1 enclosure lies inside the pin's own M1, so the drawn M1 does not change.
Sign-off's frozen check counts each such via as a change of M1, though, so
its M1 item fails for every change that uses a spare's output. In release
2.2 it counted 32 of the 34 changed nets, while the XOR of the 2.1 and 2.2
streams found M1 unchanged (run status-01). The item is pending as a fault
of the check, and the hand-off's table of changed GDS layers stands in for
it.

Using a spare gate or hold delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix takes cells from the groups nearest the logic that it changes, whose
places the hand-off map gives. Each input that the fix uses is cut from
``spare_<g>_low`` and routed to its new net, and the output is routed to its
loads. Inputs that the fix does not use stay on the tie net. An input that
must be held high, such as the second input of a NAND2 used as an inverter,
goes to the group's ``spare_<g>_tiehi``. A hold fix on a register input,
for example, cuts the net at the register's D pin, routes it to
``spare_<g>_delay0``/A and runs a new net from its Y to D.

The top's registers are scan flops, whose only output is QN, so a fix that
reads a register works from its complement. A NOR2 or NAND2 can also come
from a group's AOI22 or OAI22 with its inputs paired (A1 and A2 on one
signal, B1 and B2 on the other). Release 2.2 needed five NOR2 from two
groups that hold four, and took the fifth from an AOI22 (run status-01).

Using a spare flop
~~~~~~~~~~~~~~~~~~

The flop's CLK and D are cut from the tie net like a gate's inputs. CLK
joins the nearest ungated leaf net of the clock tree, or the leaf of a clock
gate whose enable the new flop shares (design review S5). A flop on a gated
leaf misses the cycles in which its gate is off. Where the new flop
exchanges data with a few registers, the leaf of those beside it keeps the
skew on its new paths small. The leaves must be read from the routed base,
because registers of one function can hang on different leaves: in the 2.1
top ``error_pending`` and ``write_pending`` are on two leaves 40 um apart
(run status-01). The added sink changes the clock tree, so the change's
frozen table lists it under ``except``.

Of the three levels, only the slice has clock gates. There, 24 of the 50
spare flops have a gated sink nearer than any ungated one, and no spare flop
is more than 18.93 um from an ungated sink (``spare_21_flop``). At the top,
the 54 spare flops of the 27 groups in the west strip lie 188.1 to 197.5 um
from the nearest register of the top, and 18 more lie 26.2 to 51.4 um from
it, measured between cell centres. A flop of the west strip can serve only
with a new clock branch. The gates and hold delays there serve hold fixes on
the host inputs.

Using the scan flop in a chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``spare_<g>_scan`` joins a chain between two consecutive flops, ahead of the
second. Its SI takes over that flop's scan input net, its QN drives that
flop's SI, and its SE joins that flop's scan-enable net, one of the buffered
copies of ``scan_en``. QN is the scan flop's only output, so it also carries
the complement of the flop's value to the logic. As in release 1.1, it never
goes after the first stage of the reset synchronizer. The chain then holds
one flop more, so a bit's inversion at ``scan_out`` changes (section Scan,
above). The scan shift check holds every chain to its length, so the change
must report each new length.

Changing the version
~~~~~~~~~~~~~~~~~~~~

To flip bit *b*, its net is moved from the output of its version cell to
that of ``version_partner_<b>``, and the version cell's output is left open.
Sign-off's frozen check then counts each moved bit's version cell as a cell
removed and its partner as a cell added, two of each in release 2.2, while
its placement item finds no change (run status-01).
Moving bit 1, for example, makes ``ID[7:0]`` 0x03 and ``ID`` 0x46415303.
The new netlist and DEF are checked with ``scripts/check_version.py`` at the
new value (``--version 0x03`` in the example), which traces read-data bits
7 to 0 to the cell or the partner that drives each one. A change of the
version, like a change of function, comes with its RTL and bench patch in
``eco/``, as the counters of release 1.1 did, so that the locked bench stays
as it is.

After a change, ``scripts/check_spares.py`` runs with ``--used``, a list of
the spares used, and ``--check-map`` on the base's map. It then holds the
used spares to their masters and places in the map and every other spare to
its tie net.

Hand-off maps
~~~~~~~~~~~~~

The hand-off adds one map of spare cells per level and one of the version
cells, as tab-separated files with a header line. ``make handoff`` writes
them from the routed DEFs and then checks them against the same DEFs.

==============================  ================================================
File                            Columns
==============================  ================================================
``spares_fas_slice.tsv``,       ``group``, ``instance``, ``type`` (inverter,
``spares_fas_sched.tsv``,       hold delay, flop and so on), ``master``,
``spares_fas_top.tsv``          ``x_um``, ``y_um``, ``orientation``,
                                ``tie_net`` (``spare_<g>_low``, or ``-`` for
                                the tie-high)
``version_cells.tsv``           ``bit``, ``value``, ``role`` (``version`` or
                                ``partner``), ``instance``, ``master``,
                                ``x_um``, ``y_um``, ``orientation``
==============================  ================================================

Places are lower-left corners in um, in the level's own coordinates. A
partition's spares are therefore placed from its own south-west corner, and
the slices ``u_slice0`` and ``u_slice1`` stand mirrored in the top.

After a metal-only change the changed level's map has two more columns:
``use`` (``used`` or ``spare``) and ``pins``, every pin of a used cell with
its net, such as ``A=status_read_hit,Y=status_read_hit_n`` for
``spare_46_inv1`` in release 2.2. A used cell's ``tie_net`` is its group's
tie net while one of its inputs is still on it, and ``-`` otherwise.

Hold fixes after release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own hold ECO stage adds delay cells and lays fill again. That is
right for building 2.1, but it is not a metal-only change (design review
S4). Release 2.2, the first metal-only release, therefore brought its own
ECO stage, which only rewires spare cells, keeps fill, and signs off with a
frozen table that keeps ``base_layers``. It checks hold on every new end at
FF before routing, with the new wires left out, which is the safe side for
hold, and puts the nearest free hold delay of any group ahead of an end
below its margin. No end of release 2.2 needed one (run status-01), so no
route to a hold delay's output has been made yet.

Metal-only change of release 2.2
--------------------------------

Release 2.2 adds ``STATUS.BUS_ERROR`` and moves ``ID[7:0]`` to 0x02 on the
signed-off 2.1 top (``build/fas_top_spare/7_eco``), as the section
Metal-only changes on this base describes. Every cell, fill, tap and decap,
the grid, M1 and the wiring of every net that the change leaves alone are
those of 2.1, and the partitions are the 2.1 layouts. The edited netlist was
proved equal to the 2.2 RTL's resynthesized netlist before routing, with
``scan_en`` at 0. The figures in this section are those of run status-01,
which gives every cell with its net and function.

Spare cells used
~~~~~~~~~~~~~~~~

The change takes the two groups nearest the slave's data-phase registers in
the 2.1 map, groups 50 and 46, 12.7 and 17.3 um from the registers' centre.
They stand 29.4 um apart in one column east of the slave, so the change
stays inside one 60 x 60 um region. It uses 15 of their 36 cells.

===========  =========================  ========  ========
Type         Master                     Group 50  Group 46
===========  =========================  ========  ========
NOR2         ``NOR2x1_ASAP7_75t_R``     2         2
NAND2        ``NAND2x1_ASAP7_75t_R``    2         1
inverter     ``INVx1_ASAP7_75t_R``      1         2
AOI22        ``AOI22x1_ASAP7_75t_R``    1         1
mux          ``AO22x1_ASAP7_75t_R``     1         1
scan flop    ``SDFHx1_ASAP7_75t_R``     1         0
in all                                  8         7
===========  =========================  ========  ========

The gates decode word 0x38 from the slave's offset register and form the
clear (a write data phase at 0x0E0 with ``ahb_hwdata[0]`` high) and the read
term. Group 46's AO22 makes the flag's D with ``rst_n`` on one input of each
pair, so that the reset clears the flag. Group 50's AO22 adds the read term
to the old D of ``ahb_hrdata[0]``, with ``rst_n`` beside the read term so
that a read caught by the reset still loads 0 (design review E2). Group 50's
AOI22 serves as the fifth NOR2. The flag is group 50's scan flop and holds
the true value of ``BUS_ERROR`` (design review E3). Both groups keep their
buffers, hold delays, OAI22, XOR2, plain flop and other unused cells on
their tie nets.

Nets and layers
~~~~~~~~~~~~~~~

The change touches 34 nets. 15 are new: the flag's output and the output of
each gate. 19 gained or lost pins: the QN nets of the six offset flops and
of ``write_pending``, ``read_pending`` and ``error_pending``, the old D of
``ahb_hrdata[0]``, ``ahb_hwdata[0]`` after its two hold buffers, the
slave's reset, the clock leaf, a scan-enable net, the scan link that the
flag takes over, the nets of version bits 0 and 1, and the two groups' tie
nets. No cell was added, moved, resized or removed.

The router moves sound wires of other nets to make way for new ones, so the
routing session holds every other net (36,189) as special wiring that keeps
its shapes, and routes only the 34, on M2 to M7, with no violation. The 21
nets that are new or lost a pin are routed anew. The 13 that only gained
pins (the clock leaf, the reset, the scan enable, ``ahb_hwdata[0]`` and the
QN nets) keep every 2.1 wire and via and get a branch to each new pin; the
router dropped one 37 nm metal patch of theirs that a branch made needless.
Their wiring is then spliced into the patched DEF, which keeps every other
net as 2.1 wrote it. The final checks of the spliced layout find no routing
violation or wiring fault (the kit has no antenna rules).

The XOR of the 2.1 and 2.2 top streams compares 47 layers and finds 11
changed, all in the slave's corner of the top:

=========================================  ==============================  =====================
Layers                                     GDS layer/datatype              In release 2.2
=========================================  ==============================  =====================
V1 to V6                                   21/0, 25/0, 35/0, 45/0, 55/0,   changed
                                           65/0
M2 to M6                                   20/0, 30/0, 40/0, 50/0, 60/0    changed
M7                                         70/0                            unchanged
M1                                         19/0                            unchanged
every base layer, every layer above M7                                     unchanged
=========================================  ==============================  =====================

Sign-off's frozen check against the 2.1 top finds the base layers,
placement, clock tree, ports, pins, pin order and outline unchanged, with
the flag's clock pin listed under ``except``, and 34 rerouted nets, exactly
the changed ones. Its M1 item fails on the V1 vias at the new pins (section
Layers, above).

Clock, scan and hold
~~~~~~~~~~~~~~~~~~~~

The flag hangs on the leaf of ``write_pending`` and ``ahb_hrdata[0]``,
which now has 34 sinks. It is stitched into chain 1 ahead of the nearest
chain register that the same leaf clocks, ``u_ahb.ahb_hrdata[3]``, so that
the stitch sees no skew, and chain 1 holds one flop more and no longer
inverts (section Scan).

Hold was checked at FF before routing, on sign-off's parasitics of 2.1 and
the layout tool's estimate for the changed nets. The path from
``ahb_hwdata[0]`` into the flag was held to 48 ps, the AHB inputs' early
tolerance of 43 ps (flat-06) and 5 ps for the difference from the routed
wires, and every other new end to 17 ps. No end needed a hold delay. After
routing, the final stage holds each end to its margin again: the input path
keeps 54.6 ps and the flag's scan input 40.3 ps on the flow's extraction
(run status-01). Flat timing and the latency window give the block's
tolerances (section Changes for release 2.2).

Hand-off at release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

The hand-off of release 2.2 holds the top's views from the ECO's layout,
the partitions' files of 2.1 and these maps and tables. ``make handoff``
checks the maps against the ECO's DEF and netlist, the used spares against
the 2.1 map.

==========================  ======================================================
File                        Contents at release 2.2
==========================  ======================================================
``spares_fas_top.tsv``      the 2.1 map's columns with ``use`` and ``pins``, the
                            15 used cells marked (section Hand-off maps)
``spares_fas_slice.tsv``,   as in release 2.1
``spares_fas_sched.tsv``
``version_cells.tsv``       the columns of 2.1, with the bit values of 0x02
``scan_chains.tsv``         one row a chain: ``chain``, ``scan_in``,
                            ``scan_out``, ``flops``, ``inverts`` (``yes`` or
                            ``no``), the flops at each level (``top_flops``,
                            ``u_slice0_flops`` to ``u_slice3_flops`` and
                            ``u_sched_flops``), ``order`` (the levels in chain
                            order with their counts), ``first_flop`` and
                            ``last_flop``
``gds_layers_changed.tsv``  one row for each layer of the two streams:
                            ``layer``, ``name``, and the XOR's ``polygons``,
                            ``area_um2`` and ``extent_um``. A layer with no
                            polygons needs no new mask.
==========================  ======================================================

The next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 showed where a plan made from the RTL and the spare map falls
short. The next metal-only change should:

* read the clock leaves, registers and nets from the routed base. The plan
  of 2.2 put ``error_pending`` and ``write_pending`` on one leaf, but the
  2.1 top has them on two.
* keep the routing session that holds every other net as special wiring.
  The router moves sound wires to make way for new ones, whatever their
  type, and would otherwise change nets that the fix does not touch.
* count a group's AOI22 and OAI22 as a NOR2 and a NAND2 with paired inputs
  when it sizes the gates, and count on QN alone at the top's registers.
* estimate hold with the new wires left out, which is the safe side, and
  ask a few ps more than the margin for them (5 ps on the AHB input path of
  2.2).
* count the V1 landings. Every used pin takes a V1 via on M1, which the
  frozen check counts as a change of M1 until the check is corrected.
* keep the modules that the fix leaves alone out of sign-off's mutant draw.
  The draw follows each line's text, and with 2.1's configuration it put no
  mutant on the new lines of 2.2.

Known limits and open items
---------------------------

=========================================  ===================================  ============
Item                                       Figure                               Run
=========================================  ===================================  ============
clock tolerance to neighbours              18 ps early, 45 ps late              flat-06
hold at FF, flat                           +13.3 ps, a scan path inside the     flat-06
                                           slices, against a closure margin of
                                           10 ps
setup at SS, flat                          +24.4 ps, the scheduler's booking    flat-06
                                           path
the top's registers after the slices       29 to 34 ps at SS, against 18 ps     spare-01
                                           asked
IR drop, worst rail of both levels added   2.402% of 3%                         signoff-08
supply current on one bundle               197.9 mA (``VSS``, x = 101.08 um)    signoff-08
SRAM timing and power                      typical-only views, 10% derate,      signoff-08
                                           power at the specification's
                                           estimates
register files in the GDS                  empty cells, the kit has no layout
crosstalk                                  not in flat timing or sign-off
``ahb_hreadyout`` in the block's reset     low, unlike AHB-Lite's rule
spare flops far from the top's registers   54 of 158 at the top, 188.1 to       spare-01
                                           197.5 um from the nearest register
groups under the top's tightest routing    19 of the 40 gcell edges over        spare-01
                                           capacity after global routing, all
                                           between x of 281.58 and 282.15 um
route to a spare hold delay's output       not tried, release 2.2 needed no     status-01
                                           hold delay
M1 item of the frozen check                fails on the V1 vias at M1 pins (31  status-01
                                           of 34 nets in release 2.2), pending
                                           as a fault of the check, the XOR of
                                           the streams standing in
=========================================  ===================================  ============
