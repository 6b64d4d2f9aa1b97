FAS integration notes
=====================

The FAS is delivered as one hard block of 297.864 x 382.860 um, placed four
times in the fabric chip. Each copy takes four 200G host ports on its west
edge and drives eight 100G planes on its east edge, with one clock, one
reset, scan and a management slave on its south edge. The behaviour at every
port is given in the interface specification. These notes cover what the
chip around the block must provide and what it gets.

Release 2.0, the narrow outline, is the function of release 1.1 on a
narrower die. It has the same RTL, registers, ports and behaviour. The
scheduler partition was laid out again from the same netlist in a tall
outline, the crossbar column was narrowed, and the top's whole flow was
redone. Figures are those of release 2.0, from the layouts of run
signoff-06, unless another run is named. Where release 1.1 differs, its
figure is given beside it.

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
power, TT, bench workload     197.9 mW           792 mW
supply current, TT            283 mA             1.13 A
============================  =================  ===================

The power is sign-off's figure for the bench's workload (run signoff-06),
with the SRAMs at the specification's estimates. In release 1.1 a copy took
0.1353 mm² and 198.2 mW (signoff-04), and the supply current rounds to the
same 283 mA.

Pins
----

The pins below are read from the block's abstract (``fas_top.lef`` of run
narrow-02). Release 1.1 has the same pins on the same edges and layers (run
handoff-03). Pins of one layer are at least two tracks apart.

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
partitions (run narrow-02).

The port budgets below count from the mean arrival of ``clk`` at the top's
own registers, not from the ``clk`` pin. The chip must therefore deliver the
clock of every neighbouring register so that it arrives at the same time as
that mean, within the tolerance below. Any difference comes straight out of
the budget on that side.

=================  ==========================  ===========================  ================
Corner             Mean latency, ``clk`` pin   Every register and SRAM      Insertion limit
                   to the top's registers      clock pin
=================  ==========================  ===========================  ================
SS, 0.63 V, 100 C  426 ps (1.1: 415 ps)        394 to 451 ps (1.1: 357 to   595 ps
                                               431 ps)
TT, 0.7 V, 25 C    327 ps (1.1: 314 ps)        304 to 347 ps (1.1: 272 to
                                               328 ps)
FF, 0.77 V, 0 C    270 ps (1.1: 258 ps)        250 to 295 ps (1.1: 225 to
                                               274 ps)
=================  ==========================  ===========================  ================

A neighbour's clock may arrive up to 11 ps before and 54 ps after the mean
latency above, at every corner. In release 1.1 it was 13 ps before and
49 ps after, so the early side is 2 ps tighter in 2.0.

The latencies are read flat through both levels from the routed layout,
with extracted parasitics and without derates (run flat-05, flat-04 for
1.1). The top's own registers lie within 19 ps of the mean at SS. The
slices' registers, those of the host ports among them, arrive up to 32 ps
before it (58 ps in 1.1), which the slices' timing views carry into the
top's sign-off. The flat skew is 58, 44 and 45 ps at SS, TT and FF (74, 56
and 49 ps in 1.1). The insertion limit applies to the block alone, from its
``clk`` pin.

The tolerance comes from the latency windows (run flat-05, flat-04 for
1.1), which move the clock of each group of registers until a path fails. A
neighbour whose clock comes early takes the time from the hold margin of the
block's input registers, because every input's minimum budget is 0. The
host and credit inputs set the early side at 11 ps (``host1_data[146]`` and
``credit5_dest[7]``, both at FF), and the plane outputs the late side at
54 ps (``plane4_header[55]`` at FF). By interface:

==========  =============  =============  =============  =============
Ports       Early, 2.0     Late, 2.0      Early, 1.1     Late, 1.1
==========  =============  =============  =============  =============
host        11 ps          56 ps          13 ps          87 ps
plane       219 ps         54 ps          246 ps         49 ps
credit      11 ps          65 ps          14 ps          65 ps
AHB         17 ps          54 ps          14 ps          68 ps
scan        44 ps          73 ps          35 ps          173 ps
==========  =============  =============  =============  =============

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

=================================================  ==========
Event                                              Cycle
=================================================  ==========
``hostN_ready`` and ``ahb_hreadyout`` high         *E* + 6
``planeP_restart`` low, ``creditP_ready`` high     *E* + 22
every ready output low, ``planeP_restart`` high    *F* + 5
=================================================  ==========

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
0x000         ``ID``               RO    0x46415301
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
============  ===================  ====  ==========================================

Unlisted offsets below 0x100 read as zero, and offsets from 0x100 up get an
ERROR response. Every register returns to its reset value when the block is
reset, so software must write ``TIMEOUT`` and the weights again after it.

``PLANE_FRAMES[P]`` is new in release 1.1. It counts the frames that have
left plane port *P* since reset. Like the other counters it is 32 bits wide
and wraps, so software that keeps a total takes the difference of two reads
modulo 2\ :sup:`32` and reads more often than the counter can wrap. A plane
carries at most one frame every 8 cycles, which gives at least 40 s at
850 MHz. A 1.0 block reads zero at 0x0C0 to 0x0DC, and ``ID`` reads the same
in every release. Release 2.0 has the register map of 1.1, and apart from
this register both behave as release 1.0 at every port.

Credit rules for adapters
-------------------------

* A return carries an absolute limit for one destination on the adapter's
  plane, in beats, modulo 256. It is the number of beats for that destination
  that the adapter will have accepted since the last restart.
* A limit never moves backwards, and the limit minus the beats received stays
  within 0 to 255.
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

=====  ==============  ===============  ============  ========  ======
Chain  Each slice      Scheduler        Top's own     Total     Ports
=====  ==============  ===============  ============  ========  ======
0      1,873           831              1,104         9,427     ``scan_in[0]``, ``scan_out[0]``
1      1,873           830              1,103         9,425     ``scan_in[1]``, ``scan_out[1]``
2      1,873           831              1,103         9,426     ``scan_in[2]``, ``scan_out[2]``
3      1,872           830              1,103         9,421     ``scan_in[3]``, ``scan_out[3]``
=====  ==============  ===============  ============  ========  ======

The counts are those that the layout flow reports when it stitches each
level's chains (partitions-04 for the slice, sched-narrow-01 for the
scheduler and narrow-02 for the top). In release 1.1 the top's own segments
held 1,102, 1,102, 1,108 and 1,101 of the same 4,413 registers (run
counters-01), which made chains of 9,425, 9,424, 9,431 and 9,419 flops. A pattern shifts through each whole chain in the routed
netlists (run signoff-06, signoff-04 for 1.1). Flat in mode ``shift`` the
block has +1.088 ns of setup at SS and +0.0115 ns of hold at FF (flat-05),
against +1.096 ns and +0.0115 ns in 1.1 (flat-04). The kit's scan flop has
only an inverted output, so a bit is inverted at every flop of a chain, and
a bit reaches ``scan_out[i]`` inverted when the chain's length is odd
(chains 0, 1 and 3 in release 2.0, chains 0, 2 and 3 in release 1.1).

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
VDD   24 straps of 1.6 um, in  26.08 + 50 k, k = 0 to 5               282.7 mA, 47.1 mA a bundle on
      6 bundles of 4 on a                                             average, 109.0 mA at most
      4.8 um step (16 um)
VSS   20 straps, in 5          51.08 + 50 k, k = 0 to 4               282.7 mA, 56.5 mA a bundle on
      bundles of 4                                                    average, 198.2 mA at most
====  =======================  =====================================  ===============================

Release 1.1 had 28 ``VDD`` straps in 7 bundles and 24 ``VSS`` straps in 6,
on the same centres (k up to 6 and 5). They carried 283.1 mA, 40.4 and
47.2 mA a bundle on average, and 109.0 and 198.2 mA at most (signoff-05).

The bundles stand for the chip's bumps: a 16 um patch on a 50 um pitch,
with ``VSS`` half a pitch from ``VDD``. Along the core height that is 7 or 8
patches a bundle, 48 for ``VDD`` and 40 for ``VSS``, and some 6 to 7 mA a
patch on average. The chip must feed every bundle along its length. A copy
mirrored about its vertical axis has its ``VDD`` centres at 21.78 + 50 k um
and its ``VSS`` centres at 46.78 + 50 k um from its new west edge (27.24 and
52.24 in 1.1), so the chip's bump columns must follow each copy's
orientation.

The bundle currents come from sign-off's IR analysis (signoff-06, and
signoff-05 for 1.1), summed over the vias from M8 to each bundle, with every
M9 strap as an ideal supply. That analysis takes each partition's current at
the middle of its supply pins, which puts most of the four slices' current
on the bundles nearest the slices' middle, x = 99.3 um: 198 mA on the
``VSS`` bundle at 101.08 um and 109 and 93 mA on the ``VDD`` bundles on
either side. The slices have not moved, so these figures are those of 1.1.
In silicon the slices draw over their whole area, so the real currents
spread over more bundles. Until the chip's own analysis spreads them, a
patch should be rated for the largest figure, 198 mA over 8 patches, or
25 mA a patch.

The static IR-drop limit of 3% per rail is measured from the bundles and
split as 2.5% in the top and 0.5% in each partition, which is 21 mV in all
at 0.7 V. Sign-off reads 1.947% on ``VDD`` and 1.336% on ``VSS`` in the top
(signoff-06) and at most 0.472% inside a partition (the scheduler's
``VSS``, sched-narrow-01), 2.406% for the worst rail of both levels added.
Release 1.1 read 1.947% and 1.587% in the top and 2.415% added
(signoff-04). Drop in the chip's grid above the bundles is not part of that
share. Of the 197.9 mW, the 21 SRAMs take 137.2 mW by sign-off's macro
figures, which include the specification's estimates (137.1 of 198.2 mW in
1.1).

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
``VERSION``                    the release number
=============================  ===================================================

In release 2.0 ``fas_sched.v`` and ``fas_sched.spef`` hold the scheduler in
its narrow layout (run sched-narrow-01), under the names of 1.1.

The signed-off constraints take their port reference from a procedure of
the sign-off installation (``at_mean_arrival``), which picks the top's
register nearest the mean clock arrival. The stand-alone files state the
same reference as a virtual clock (``fclk_ports``, ``sclk_ports``) with the
measured early and late source latency at their corner, and every port delay
as a number, so they need nothing beyond the files. Timed on the routed
block, every port's setup and hold slack under them equals sign-off's within
0.001 ps in release 2.0 (run handoff-04), as in 1.1 (handoff-03). To match
sign-off, their output delays take off a reconvergence credit of 14.8 to
60.3 ps at SS (14.8 to 59.2 ps in 1.1) that sign-off gives outputs whose
launch register shares part of the tree with the reference. A neighbour on
the chip's own tree earns no such credit. Without it the outputs still meet
(run handoff-04).

``make handoff`` also checks the views as the chip's team will read them. It
times the block's LEF and Liberty at SS and FF inside a wrapper with a
register on every port, clocked at the latencies above, and finds every
port's budget within 20 ps. It also checks that every LEF pin lies on the
edge and layers given above (runs handoff-04 and handoff-03). The Liberty
views time the SRAMs through the kit's typical-only models with a 10%
derate, so their SRAM arcs are estimates. The register files have no layout
in the kit, so they stay empty cells in the GDS.

Known limits and open items
---------------------------

=========================================  ===================================  ==========
Item                                       Figure                               Run
=========================================  ===================================  ==========
clock tolerance to neighbours              11 ps early, 54 ps late              flat-05
hold at FF, flat                           +11.5 ps, a scan path inside the     flat-05
                                           slices, against a closure margin
                                           of 10 ps
setup at SS, flat                          +28 ps, inside the scheduler         flat-05
IR drop, worst rail of both levels added   2.406% of 3%                         signoff-06
supply current on one bundle               198 mA (``VSS``, x = 101.08 um)      signoff-06
SRAM timing and power                      typical-only views, 10% derate,      signoff-06
                                           power at the specification's
                                           estimates
register files in the GDS                  empty cells, the kit has no layout
crosstalk                                  not in flat timing or sign-off
``ahb_hreadyout`` in the block's reset     low, unlike AHB-Lite's rule
=========================================  ===================================  ==========
