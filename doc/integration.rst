FAS integration notes
=====================

The FAS is delivered as one hard block of 353.322 x 382.860 um, placed four
times in the fabric chip. Each copy takes four 200G
host ports on its west edge and drives eight 100G planes on its east edge,
with one clock, one reset, scan and a management slave on its south edge.
The behaviour at every port is given in the interface specification. These
notes cover what the chip around the block must provide and what it gets.
Figures are those of release 1.1, from the signed-off layouts of run
signoff-04, unless another run is named; where release 1.0 differs, its
figure is given beside it. Release 1.1 adds the plane frame counters to the register map
and changes nothing else at the ports (see Registers).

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
area                          0.1353 mm²         0.5411 mm²
power, TT, bench workload     198.2 mW           793 mW
supply current, TT            283 mA             1.13 A
============================  =================  ===================

The power is sign-off's figure for the bench's workload (run signoff-04;
197.7 mW in release 1.0), with the SRAMs at the specification's estimates.

Pins
----

The pins below are read from the block's abstract (``fas_top.lef`` of
fas_top-08), and release 1.1 has the same pins (run handoff-03). Places are in um from the block's south-west corner, along the
edge, and pins of one layer are at least two tracks apart.

=====  =====  ===================  ==================================
Edge   Pins   Layers               Smallest pitch between pins
=====  =====  ===================  ==================================
west   1,088  M4 (686), M6 (402)   0.096 um on M4, 0.128 um on M6
east   2,736  M4 (1,589), M6       0.096 um on M4, 0.128 um on M6
              (1,147)
south  117    M5 (65), M7 (52)     0.096 um on M5, 0.128 um on M7
north  none
=====  =====  ===================  ==================================

Pin shapes are 0.084 um deep on M4 and M5 and 0.069 um on M6 and M7. The
chip's wires meet them at the block's edge.

=======================================  =====  =================  ========================================
Ports                                    Edge   Span, um           Neighbour
=======================================  =====  =================  ========================================
``host0_*`` (272 pins)                   west   8.2 to 67.4        MAC, one block away
``host1_*``                              west   101.4 to 160.6     MAC
``host2_*``                              west   222.2 to 281.4     MAC
``host3_*``                              west   315.4 to 374.7     MAC
``planeP_*`` (324), ``creditP_*`` (18)   east   band *P* of 47.9   plane adapter *P* at the die edge, the
                                                from the south     credit port beside its plane
``clk``                                  south  195.09 (M7)        chip clock
``scan_*``, ``rst_n``                    south  197.1 to 215.1     chip scan controller and reset
``ahb_*``                                south  217.1 to 351.3     management fabric, across the die
=======================================  =====  =================  ========================================

Every output is driven from a flip-flop, except ``scan_out`` in shift mode.
The AHB address and write data bits that the map does not decode
(``ahb_haddr[31:12]``, ``ahb_hwdata[31:10]``) and ``ahb_htrans[0]`` are
pins that drive nothing.

Clock
-----

``clk`` is the only clock. It runs at 850 MHz (1176 ps) in functional mode
and at up to 100 MHz in scan shift. There is no asynchronous domain and no
clock output. Inside the block a trunk on M7 carries it to the partitions and
the top's own registers, as the clock distribution report describes.

The port budgets below count from the mean arrival of ``clk`` at the top's
own registers, not from the ``clk`` pin. The chip must therefore deliver the
clock of every neighbouring register so that it arrives at the same time as
that mean, within the tolerance below. Any difference comes straight out of
the budget on that side.

=================  ==========================  ===========================  ================
Corner             Mean latency, ``clk`` pin   Every register and SRAM      Insertion limit
                   to the top's registers      clock pin
=================  ==========================  ===========================  ================
SS, 0.63 V, 100 C  415 ps                      357 to 431 ps                595 ps
TT, 0.7 V, 25 C    314 ps                      272 to 328 ps
FF, 0.77 V, 0 C    258 ps                      225 to 274 ps
=================  ==========================  ===========================  ================

A neighbour's clock may arrive up to 12 ps before and 49 ps after the mean
latency above, at every corner. That is the smaller of the two releases on
each side (13 and 49 ps in 1.1, 12 and 51 ps in 1.0).

The latencies are read flat through both levels from the routed layout,
with extracted parasitics and without derates (run flat-04; in release 1.0
the mean was 413, 313 and 256 ps and the latest sink 429 ps at SS, run
flat-03). The top's own registers lie within 19 ps of the mean at SS. The
host ports' registers sit inside the slices and arrive up to 58 ps before it, which the slices' timing
views carry into the top's sign-off. The insertion limit applies to the
block alone, from its ``clk`` pin.

The tolerance comes from the latency windows of release 1.1 (run flat-04;
latency-02 for 1.0), which move the clock of each group of registers until a
path fails. A neighbour whose clock comes early takes the time from the hold margin of the block's input
registers, because every input's minimum budget is 0. The host inputs set
the early side at 13 ps (``host1_data[33]`` at FF), and the plane outputs
the late side at 49 ps (``plane2_data[195]`` at FF). By interface:

==========  =============  =============  =============  =============
Ports       Early, 1.1     Late, 1.1      Early, 1.0     Late, 1.0
==========  =============  =============  =============  =============
host        13 ps          87 ps          12 ps          88 ps
plane       246 ps         49 ps          251 ps         51 ps
credit      14 ps          65 ps          14 ps          55 ps
AHB         14 ps          68 ps          16 ps          69 ps
scan        35 ps          173 ps         34 ps          182 ps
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
in both releases. The block's pins, and the behaviour at every other port,
are those of release 1.0.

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
0      1,873           831              1,102         9,425     ``scan_in[0]``, ``scan_out[0]``
1      1,873           830              1,102         9,424     ``scan_in[1]``, ``scan_out[1]``
2      1,873           831              1,108         9,431     ``scan_in[2]``, ``scan_out[2]``
3      1,872           830              1,101         9,419     ``scan_in[3]``, ``scan_out[3]``
=====  ==============  ===============  ============  ========  ======

The counts are those that the layout flow reports when it stitches each
level's chains (partitions-04 for the slice, partitions-02 for the
scheduler), and for the top those that the counters ECO of release 1.1
reports after it puts its 272 new flops on the chains (run counters-01). In
release 1.0 the top's own segments held 1,036, 1,035, 1,035 and 1,035
flops (fas_top-06). A pattern shifts through each whole chain in the routed
netlists (run sims-03 for 1.0, signoff-04 for 1.1). Flat in mode ``shift``
the block has +1.096 ns of setup at SS and +0.0115 ns of hold at FF, in
release 1.1 (flat-04) as in 1.0 (flat-03). The kit's scan flop has only an inverted output, so a bit is
inverted at every flop of a chain, and a bit reaches ``scan_out[i]``
inverted when the chain's length is odd (chains 0, 2 and 3 in release 1.1,
chains 0, 1 and 3 in release 1.0).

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
VDD   28 straps of 1.6 um, in  26.08 + 50 k, k = 0 to 6               281.3 mA, 40 mA a bundle on
      7 bundles of 4 on a                                             average, 109 mA at most
      4.8 um step (16 um)
VSS   24 straps, in 6          51.08 + 50 k, k = 0 to 5               281.3 mA, 47 mA a bundle on
      bundles of 4                                                    average, 198 mA at most
====  =======================  =====================================  ===============================

The bundles stand for the chip's bumps: a 16 um patch on a 50 um pitch,
with ``VSS`` half a pitch from ``VDD``. Along the core height that is 7 or 8
patches a bundle, 56 for ``VDD`` and 48 for ``VSS``, and some 5 to 6 mA a
patch on average. The chip must feed every bundle along its length. A copy
mirrored about its vertical axis has its ``VDD`` centres at 27.24 + 50 k um
and its ``VSS`` centres at 52.24 + 50 k um from its new west edge, so the
chip's bump columns must follow each copy's orientation.

The bundle currents come from sign-off's IR analysis (signoff-01), summed
over the vias from M8 to each bundle, with every M9 strap as an ideal
supply. That analysis takes each partition's current at the middle of its
supply pins, which puts most of the four slices' current on the bundles
nearest the slices' middle, x = 99.3 um: 198 mA on the ``VSS`` bundle at
101.08 um and 109 and 93 mA on the ``VDD`` bundles on either side. In
silicon the slices draw over their whole area, so the real currents spread
over more bundles. Until the chip's own analysis spreads them, a patch should
be rated for the largest figure, 198 mA over 8 patches, or 25 mA a patch.
The bundle sums are those of release 1.0 and were not summed again for 1.1,
whose counters draw 0.5 mW more (0.2% of the block).

The static IR-drop limit of 3% per rail is measured from the bundles and
split as 2.5% in the top and 0.5% in each partition, which is 21 mV in all
at 0.7 V. Sign-off reads 1.947% on ``VDD`` and 1.587% on ``VSS`` in the top
and at most 0.468% inside a partition, 2.415% for the worst rail of both levels
added (signoff-04; 1.586% on ``VSS`` and the same worst sum in 1.0,
signoff-02). Drop in the chip's grid above the bundles is not part of
that share. Of the 198.2 mW, the 21 SRAMs take 137.1 mW by sign-off's
macro figures, which include the specification's estimates.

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

The signed-off constraints take their port reference from a procedure of
the sign-off installation (``at_mean_arrival``), which picks the top's
register nearest the mean clock arrival. The stand-alone files state the
same reference as a virtual clock (``fclk_ports``, ``sclk_ports``) with the
measured early and late source latency at their corner, and every port delay
as a number, so they need nothing beyond the files. Timed on the routed
block, every port's setup and hold slack under them equals sign-off's within
0.001 ps in release 1.1 (run handoff-03) and 0.002 ps in 1.0 (handoff-02). To match sign-off, their output delays take off a
reconvergence credit of 15 to 58 ps (SS) that sign-off gives outputs whose
launch register shares part of the tree with the reference. A neighbour on
the chip's own tree earns no such credit; without it the outputs still meet
(run handoff-01).

``make handoff`` also checks the views as the chip's team will read them: it
times the block's LEF and Liberty at SS and FF inside a wrapper with a
register on every port, clocked at the latencies above, and finds every
port's budget within 20 ps, and it checks that every LEF pin lies on the
edge and layers given above (runs handoff-03 and handoff-02). The Liberty views time the
SRAMs through the kit's typical-only models with a 10% derate, so their SRAM
arcs are estimates. The register files have no layout in the kit, so they
stay empty cells in the GDS.

Known limits and open items
---------------------------

=========================================  ===================================  ==========
Item                                       Figure                               Run
=========================================  ===================================  ==========
clock tolerance to neighbours              12 ps early, 49 ps late              flat-04
hold at FF, flat                           +11.5 ps, a scan path inside the     flat-04
                                           slices; closure margin 10 ps
setup at SS, flat                          +26 ps, inside the scheduler         flat-04
IR drop, worst rail of both levels added   2.415% of 3%                         signoff-04
supply current on one bundle               198 mA (``VSS``, x = 101.08 um)      signoff-01
SRAM timing and power                      typical-only views, 10% derate,      signoff-04
                                           power at the specification's
                                           estimates
register files in the GDS                  empty cells, the kit has no layout
crosstalk                                  not in flat timing or sign-off
``ahb_hreadyout`` in the block's reset     low, unlike AHB-Lite's rule
=========================================  ===================================  ==========
