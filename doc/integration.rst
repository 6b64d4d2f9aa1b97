FAS integration notes
=====================

The FAS is delivered as one hard block of 353.3 x 382.9 um (run fas_top-08),
placed four times in the fabric chip. Each copy takes four 200G host ports on
its west edge and drives eight 100G planes on its east edge, with one clock,
one reset and a management slave on its south edge. The behaviour at every port is
given in the interface specification. These notes cover what the chip around
the block must provide and what it gets.

Ports and edges
---------------

================================  =====  =========  ===============================================
Ports                             Edge   Direction  Neighbour
================================  =====  =========  ===============================================
``host0_*`` to ``host3_*``        west   in, out    MAC, one block away, port 0 at the south
``plane0_*`` to ``plane7_*``      east   out        plane adapters at the die edge, plane 0 at the
                                                    south
``credit0_*`` to ``credit7_*``    east   in, out    the same adapters, each port beside its plane
``ahb_*``                         south  in, out    management fabric, across the die
``clk``, ``rst_n``                south  in         chip clock and reset, clock near the middle
``scan_en``, ``scan_*``           south  in, out    chip scan controller
================================  =====  =========  ===============================================

Every output is driven from a flip-flop, except ``scan_out`` in shift mode.
``planeP_restart`` belongs to its plane's group and ``creditP_ready`` goes to
the same adapter as the plane's data.

Clock
-----

``clk`` is the only clock. It runs at 850 MHz (1176 ps) in functional mode
and at up to 100 MHz in scan shift. There is no asynchronous domain and no
clock output.

The port budgets below count from the mean arrival of ``clk`` at the block's
port registers, not from the ``clk`` pin. The chip must therefore deliver the
clock of every neighbouring register so that it arrives at the same time as
the block's own port registers, within the tolerance below. Any difference
comes straight out of the budget on that side.

=================  ==================================  ===========================
Corner             Mean latency, ``clk`` pin to the    Every register and SRAM
                   top's port registers                clock pin
=================  ==================================  ===========================
SS, 0.63 V, 100 C  408 ps                              358 to 424 ps
TT, 0.7 V, 25 C    308 ps                              273 to 322 ps
FF, 0.77 V, 0 C    251 ps                              226 to 270 ps
=================  ==================================  ===========================

The latencies are read from the routed layout, flat through both levels
with extracted parasitics and without derates (run flat-02). The top's own
registers lie within 17 ps of the mean at SS. The host ports' registers sit
inside the slices and arrive up to 50 ps before it, which the slices' timing
views carry into the top's sign-off. The tolerance that the chip must keep
between the mean latency above and its own registers next to the block is
±30 ps at every corner. The insertion limit is 595 ps at the slow corner.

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

The block has four scan chains. Chain *i* runs from ``scan_in[i]`` through
the four slices, the scheduler and the top's own registers to
``scan_out[i]``. With ``scan_en`` at 1 the chains shift at up to 100 MHz on
``clk``. Clock gates inside the block are enabled while ``scan_en`` is high.
The routed chains hold 9,353 to 9,359 flops, and a pattern shifts through
each of them in the routed netlists (run sims-03). The kit's scan flop has only an inverted output, so a bit is inverted
at every flop of a chain.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid is on M8 and M9, and
it expects to be fed on M9 through via patches the size of a 16 um pad on a
50 um pitch, about 7 by 8 for each net, with the ``VSS`` patches half a pitch
from the ``VDD`` ones. The static IR-drop limit of
3% per rail is measured from those patches and split as 2.5% in the top
level and 0.5% in each partition, which is 21 mV at the typical 0.7 V. Drop
in the chip's grid above the patches is not part of that share.

The SRAM power is 4 mW per ``fakeram_256x128`` and 2 mW per two-port macro,
74 mW in all, which are the specification's estimates. At the bench's
workload and the typical corner, sign-off puts the block at 196.9 mW, of which each slice
takes 35.3 mW and the scheduler 40.0 mW (run signoff-01). The static drop
reads 1.94% on ``VDD`` and 1.59% on ``VSS`` in the top, and at most 0.47%
inside a partition, 2.41% for the worst rail of both levels added
(targets-02).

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
``fas_top_{func,shift}.sdc``   constraints of the functional and shift modes
=============================  ===================================================

The constraints take their port reference from a helper that the sign-off
installation provides (``at_mean_arrival``). Without it, the port delays
count from the latencies in the clock section above. The Liberty views time
the SRAMs through the kit's typical-only models with a 10% derate, so their
SRAM arcs are estimates. The register files have no layout in the kit, so
they stay empty cells in the GDS.
