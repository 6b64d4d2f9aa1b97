FAS interfaces
==============

This document gives everything that can be seen at the ports of the FAS top
level and at the ports of its two partitions, and the registers of the
management slave. It is written so that the block can be verified from it
alone. Cycle numbers refer to rising edges of ``clk``; "cycle *t*" is the
clock period that begins with edge *t*, and a register loaded at edge *t*
shows its new value during cycle *t*.

Parameters
----------

==================  =========  ==============================================
Name                Value      Meaning
==================  =========  ==============================================
``SLICES``          4          host ports and slice partitions
``PLANES``          8          fabric planes
``SLOTS``           32         frame slots of 16 beats in each slice
``CONTEXTS``        16         open-frame contexts in each slice (see below)
``SLOT_RESERVE``    16         slots kept for frames that are closed but not sent
``MIN_START``       10         smallest ``dec_start``
``HORIZON``         64         booking horizon of the scheduler, in cycles
``RUN_PENALTY``     8          cycles added to a phase's start when booking it would break a run
``RESET_LATENCY``   6          cycles from ``rst_n`` sampled high to ports ready
``RESTART_CYCLES``  16         cycles that ``planeN_restart`` stays high after reset
==================  =========  ==============================================

The number of open frames in a slice is limited to
``OPEN_LIMIT = min(CONTEXTS, SLOTS - SLOT_RESERVE)``, so that frames that are
closed and waiting for their decision always have slots to move through. A
context above ``SLOTS - SLOT_RESERVE`` could never hold a frame, so
``CONTEXTS`` is 16, the lowest value of its range. The reserve of 16 comes from
the occupancy model in the specification, for mixed frame lengths and a long
timeout.

Top-level ports
---------------

``N`` is the host port (0 to 3) and ``P`` the plane (0 to 7).

==========================  =====  ======  ==================================================
Port                        Dir    Width   Function
==========================  =====  ======  ==================================================
``clk``                     in     1       fabric clock, 850 MHz
``rst_n``                   in     1       reset, active low, asynchronous, synchronized inside (see Reset)
``hostN_valid``             in     1       beat present
``hostN_data``              in     256     beat payload
``hostN_sop``               in     1       first beat of a packet
``hostN_eop``               in     1       last beat of a packet
``hostN_dest``              in     8       destination, valid with ``sop``
``hostN_len``               in     4       packet length in beats minus one, valid with ``sop``
``hostN_ready``             out    1       port can take a beat (registered)
``planeP_valid``            out    1       beat on the plane
``planeP_sof``              out    1       first beat of a frame
``planeP_eof``              out    1       last beat of a frame
``planeP_data``             out    256     beat payload
``planeP_header``           out    64      frame header, valid with ``sof``
``planeP_restart``          out    1       restart request to the plane adapter
``creditP_valid``           in     1       credit return present
``creditP_dest``            in     8       destination of the return
``creditP_limit``           in     8       absolute credit limit, in beats, modulo 256
``creditP_ready``           out    1       port can take a return (registered)
``ahb_hsel``                in     1       AHB-Lite slave select
``ahb_haddr``               in     32      address (bits 11:0 decoded)
``ahb_htrans``              in     2       transfer type
``ahb_hwrite``              in     1       write
``ahb_hsize``               in     3       transfer size
``ahb_hwdata``              in     32      write data
``ahb_hready``              in     1       bus ready
``ahb_hreadyout``           out    1       slave ready
``ahb_hresp``               out    1       slave response (1 is ERROR)
``ahb_hrdata``              out    32      read data
``scan_en``                 in     1       scan shift enable, 0 in functional mode
``scan_in``                 in     4       scan chain inputs
``scan_out``                out    4       scan chain outputs
==========================  =====  ======  ==================================================

Every output is driven from a flip-flop, except ``scan_out`` in shift mode.

Host ports
~~~~~~~~~~

A beat is transferred in every cycle in which ``hostN_valid`` and
``hostN_ready`` are both high. A packet is the run of beats from a beat with
``sop`` to the next beat with ``eop``. ``dest`` and ``len`` are read on the
``sop`` beat only. A legal packet has 4 to 16 beats and ``len`` equal to its
length minus one. A full-rate 200G port carries 0.919 beat a cycle.

The slice treats bad input as follows.

* A beat with ``sop`` low that arrives outside a packet is discarded and not
  counted.
* ``sop`` inside a packet is ignored; the beat is a data beat.
* A packet whose ``len`` is below 3, or whose ``eop`` does not arrive on beat
  ``len + 1``, is dropped whole, and ``ERRORS[N]`` counts it once at its
  ``eop``. Beats after beat ``len + 1`` are discarded up to the ``eop``. A
  frame to which such a packet was being appended keeps its earlier packets.
* Every legal packet is delivered exactly once, in one frame, with its beats
  in order.

A packet whose ``len`` is 3 or more and whose ``sop`` beat is not its ``eop`` is
placed at its ``sop`` like a legal one: it can close the frame that it does not
fit, and it can make the oldest frame close. If it is then dropped, a frame
that it opened is discarded without a descriptor, and a frame that it was
being appended to keeps its earlier packets and restarts its timeout at the
dropped packet's ``eop``. A packet with ``len`` below 3, or of one beat, leaves
the frames unchanged.

``hostN_ready`` is registered. It is low in reset (see Reset) and otherwise
falls only when

* a packet would have to open a frame and no slot is free for it (a ``sop``
  that has been taken but not yet placed holds one), and no packet is in
  progress on the port, or
* a write queue of the frame buffer is nearly full (this can happen inside a
  packet).

A packet that has its frame is never held for lack of slots.

Frames
~~~~~~

Each slice packs legal packets for one destination into a frame of up to 16
beats. At ``sop`` the destination is matched against the open frames:

* a hit whose frame plus ``len + 1`` beats fits in 16 beats appends the packet;
* a hit that does not fit closes the open frame and opens a new one;
* a miss opens a new frame. If ``OPEN_LIMIT`` frames are open, the oldest open
  frame (the one opened earliest) that is not receiving a packet closes first.

A frame also closes when it reaches 16 beats, and when more than ``TIMEOUT``
cycles have passed since the last packet appended to it (legal or dropped)
ended, counted from the cycle of its ``eop`` transfer. Until it closes, a frame whose time has passed can still take a
packet. The timeout acts only between
packets: a frame that is receiving a packet never closes before its ``eop``.
A timed-out frame closes at most ``CONTEXTS + 4`` cycles after its time passed.
A ``TIMEOUT`` written while frames are open applies to every open frame from
the fourth cycle after the write's data phase at the latest.

Frames for one destination that come from one host port are decided in the
order in which they closed, and so carry increasing sequence numbers. Their
first beats can leave in another order, on different planes or phases. Frames
for one destination from different ports are ordered only by their sequence
numbers, which the scheduler gives in decision order.

Plane ports
~~~~~~~~~~~

A frame appears on one plane as ``beats`` beats in cycles ``T``, ``T+2``, ...
``T + 2(beats-1)``, with ``sof`` on the first and ``eof`` on the last.
``planeP_valid`` is never high in two consecutive cycles, and a plane carries
one frame at a time. ``header`` is valid on the ``sof`` beat and zero on
others. ``data``, ``sof``, ``eof`` and ``header`` are zero when ``valid`` is
low.

==========  ======================================================
Bits        Field
==========  ======================================================
15:0        sequence number of the frame for its destination
23:16       destination
28:24       beats in the frame, 4 to 16
30:29       host port (slice) the frame came from
32:31       packets in the frame minus one
48:33       packet ``i`` length minus one in bits ``36+4i:33+4i``, zero for unused packets
63:49       zero
==========  ======================================================

The payload beats are the packets' beats in arrival order.

Sequence numbers start at 0 for every destination after reset and increase
by one for each frame to that destination, whatever its port and plane,
modulo 65536. The egress restores order per destination from them.

Credit ports
~~~~~~~~~~~~

A return is transferred in every cycle in which ``creditP_valid`` and
``creditP_ready`` are both high. It sets the credit limit of destination
``dest`` on plane ``P`` to ``limit``: the number of beats for that destination
that the adapter will have accepted on that plane since the last restart,
modulo 256. The scheduler debits a frame's beats from ``limit - consumed``
(modulo 256) and sends a frame only where that covers all its beats. The
adapter never moves a limit backwards and keeps ``limit - received`` within 0
to 255. For every destination, some plane's adapter must in time offer credit
for 16 beats, the longest frame. A frame that no plane can take holds back
every later frame of its slice and, once it has been refused 8 times, other
slices' heads for its destination that have been refused fewer times. A
frame for which one plane keeps enough credit is decided within 512 cycles
of its first refusal, or of the decision of the last head of another slice
for its destination that it waited for, plus hazard cycles, however many
slices want that plane, and a frame that waits for credit is decided within
a bound set by the beats that its plane returns and how often (section
Scheduler). Returns
for one destination and plane take effect in the order in which they were
transferred. A plane sends at most one return every 8 cycles
in normal operation. Outside it, for example after a restart, an adapter may
send returns in consecutive cycles; the port takes one in every cycle while
its queue has room, and ``creditP_ready`` holds back the rest.

``creditP_ready`` is registered. It is low in reset, while ``planeP_restart``
is high, and when the port's queue of 4 returns is full. A transferred return
is never lost.

Restart
~~~~~~~

``planeP_restart`` is high in reset and for ``RESTART_CYCLES`` cycles after
the host ports become ready (see Reset for the cycle numbers). While it is high the plane adapter must drop any frame
that it has partly received, zero its count of beats received for every
destination, withdraw any credit return it holds, and tell the egress to
expect sequence number 0 next for every destination. After it falls, the
adapter sends its limits afresh, counted from zero. The scheduler starts with
every limit and consumed count at zero, so credits of the two ends agree
without resetting the adapters.

The egress takes a plane's restart in order with that plane's frames. Once it
has seen one plane's restart, it takes no further frame from any plane whose
restart it has seen until every plane's restart has arrived. It then drops
the frames it holds and expects sequence number 0 for every destination.
Without this, a frame sent before the reset and still on its way through
another plane's adapter would be taken as a new frame.

Management slave (AHB-Lite)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is taken in its address phase when ``hsel``, ``htrans[1]`` and
``hready`` are high. Only 32-bit transfers (``hsize`` = 2) to word-aligned
addresses of the map are legal. Others get a two-cycle ERROR response and
change no register but ``STATUS`` (see below). Writes have no wait state.
Reads have one wait state, and
``hrdata`` is valid in the last cycle of the data phase. A write changes the
register at the end of its data phase, and a read in the next transfer sees the
new value. Writes to read-only registers are ignored with an OKAY response.
``hreadyout`` is low in reset, so a transfer that meets the reset waits and is
not taken until the ports are ready. A transfer whose data phase meets the
reset completes after it with OKAY; a write then has no effect and a read
returns zero. The reset never cuts an ERROR response short. A transfer
refused in its address phase in cycle *F* + 3 (see Reset), the last that the
slave takes before the reset, gets its ERROR response in cycles *F* + 4 and
*F* + 5, so ``hreadyout`` is high in cycle *F* + 5. A refused transfer seen in
cycle *F* + 4 or later is not taken, and it completes after the reset with
OKAY. Note that the AHB-Lite protocol expects a slave to hold
``hreadyout`` high while the bus itself is in reset; this slave holds it low
while the FAS alone is in reset, because it must not take a transfer then.

========  ===================  ====  ======================  =====================================================================================================================================
Offset    Name                 Type  Reset                   Contents
========  ===================  ====  ======================  =====================================================================================================================================
0x000     ``ID``               RO    0x46415304              block identifier, version in 7:0
0x004     ``CONFIG``           RO    see contents            7:0 ``CONTEXTS``, 11:8 slices (4), 15:12 planes (8)
0x010     ``TIMEOUT``          RW    64                      9:0 frame timeout in cycles, 0 to 1023
0x020+4P  ``WEIGHT[P]``        RW    0                       7:0 weight subtracted from plane ``P``'s score
0x080+4N  ``PACKETS[N]``       RO    0                       legal packets accepted on host port ``N``
0x090+4N  ``ERRORS[N]``        RO    0                       packets dropped on host port ``N``
0x0A0+4N  ``FRAMES[N]``        RO    0                       frames closed in slice ``N``
0x0B0     ``DECISIONS``        RO    0                       decisions made by the scheduler
0x0B4     ``REFUSALS``         RO    0                       descriptor heads refused (no eligible plane)
0x0B8     ``BACKLOG``          RO    0                       byte ``N``: closed frames of slice ``N`` whose descriptor has not yet left the slice (those in the scheduler's queue are not counted)
0x0C0+4P  ``PLANE_FRAMES[P]``  RO    0                       frames whose first beat left plane port ``P``
0x0E0     ``STATUS``           W1C   0                       bit 0 ``BUS_ERROR``: a transfer got an ERROR response
========  ===================  ====  ======================  =====================================================================================================================================

A W1C bit is cleared by a write of 1 and left as it is by a write of 0.
Bits not listed read as zero and ignore writes. Counters are 32 bits, wrap,
and read the value they hold in the wait state of the read. ``REFUSALS``
counts every try at which a head is refused. Unlisted offsets below 0x100 read as zero and ignore writes, with
OKAY. Addresses from 0x100 up are errors. A weight written while a decision reads
it gives that decision either the old or the new weight; it applies to every
decision made from the fourth cycle after the write's data phase.

``PLANE_FRAMES[P]`` counts one for every beat with ``planeP_valid`` and
``planeP_sof`` high, so it counts the frames sent on plane ``P``. A first beat
on the plane port in cycle *C* is counted from cycle *C* + 3. A read whose
wait state is in cycle *C* + 3 or later sees it, and a read that waits in
cycle *C* + 2 or earlier does not. For example, a frame that starts on plane 5
in cycle 100 is seen by a read whose address phase is in cycle 102, but not by
one whose address phase is in cycle 101. Release 1.0 has no plane frame
counters, and its slave reads zero at offsets 0x0C0 to 0x0DC.

``STATUS.BUS_ERROR`` tells software that cannot see ``hresp``, such as
software behind a bridge that does not pass ERROR responses on, that a
transfer was refused. A transfer refused in its address phase in cycle *a*
gets its ERROR response in cycles *a* + 1 and *a* + 2, and the flag is set at
edge *a* + 2, so it reads 1 from cycle *a* + 2. Every ERROR response sets it,
a refused write to 0x0E0 included. A legal write of 1 to bit 0 whose address
phase is in cycle *w* clears the flag at edge *w* + 2, the end of its data
phase, so it reads 0 from cycle *w* + 2. The first cycle of an ERROR response
is a data phase of its own and never the data phase of a write, so the flag is
never set and cleared at one edge. Reset clears it. A read returns the flag
as it stands in the read's wait state.

For example, a read of 0x100 taken in cycle 100 gets its ERROR response in
cycles 101 and 102, and the flag is 1 from cycle 102. A read of ``STATUS``
taken in cycle 102 waits in cycle 103 and returns 1. A write of 1 to
``STATUS`` taken in cycle 104 clears the flag at edge 106, and a read taken
in cycle 105, right behind the write, waits in cycle 106 and returns 0.

``ID`` reads 0x46415304 in release 2.4, whose version byte is 0x04,
0x46415303 in release 2.3 and 0x46415302 in release 2.2. Releases 1.0 to 2.1 read 0x46415301 at ``ID`` and
zero at 0x0E0, where a write of 1 has no effect.

Reset
-----

``rst_n`` enters a two-flop synchronizer and then a pipeline to every
partition and to the top's own logic, so all of them leave reset in the same
cycle. ``rst_n`` must stay low across at least two rising
edges of ``clk``. Let edge *E* be the first at which the synchronizer's first stage
samples ``rst_n`` high. The logic is out of reset from cycle *E* + 5, and
``hostN_ready`` and ``ahb_hreadyout`` are high in cycle *E* + ``RESET_LATENCY``.
An address phase in cycle *E* + 5 is taken, as the logic is out of reset, and
a read or refused transfer taken there holds ``ahb_hreadyout`` low in cycle
*E* + ``RESET_LATENCY`` as usual.
``planeP_restart`` is low and ``creditP_ready`` is high in cycle *E* + 22
(unless the port's queue is full).

Let edge *F* be the first at which the synchronizer's first stage samples
``rst_n`` low. Every ready output is low from cycle *F* + 5, except
``ahb_hreadyout`` in the second cycle of an ERROR response that began in cycle
*F* + 4 (see Management slave). ``planeP_restart`` is high from cycle *F* + 5,
and the logic is reset at edge *F* + 6 and at every edge after it while the
reset lasts. A transfer seen in cycle *F* + 4 is taken
by logic that is not yet in reset, except the management slave, which takes no
address phase from cycle *F* + 4 on. None seen in cycle *F* + 5 or later is
taken, so no port takes a transfer while the logic behind it is in reset. Every register of the block, counters and
configuration included, returns to its reset value. A reset of this block
alone, while the hosts, adapters and management fabric keep running, drops
every packet and frame in progress; the host must start its next packet with
``sop``, and the adapters restart as described above.

Clock and scan
--------------

``clk`` is the only clock. In functional mode ``scan_en`` is 0. With
``scan_en`` at 1 the four chains shift from ``scan_in[i]`` to ``scan_out[i]``
at up to 100 MHz; chain ``i`` runs through chain ``i`` of each slice, then of
the scheduler, then through the top's own registers. The kit's scan flop has only an
inverted output, so each flop stores the complement of its scan input, and a
bit that passes *n* flops reaches ``scan_out[i]`` inverted when *n* is odd.

Partition ports
---------------

Every partition output is driven from a flip-flop, and every input reaches a
flip-flop through at most two gates. Each partition has ``clk``, ``rst_n``
(already synchronized, one flop inside the partition), ``scan_en``,
``scan_in[3:0]`` and ``scan_out[3:0]``. Each partition counts cycles: cycle 0
is the first cycle in which its registered copy of ``rst_n`` is high, and its
ready outputs can be high from cycle 1. As all partitions leave reset
together, their counts agree, and "even" and "odd" cycles below refer to that
count.

Handshakes between partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``desc`` and the scheduler's ``credit`` ports, ``ready`` is driven from a
flop of the receiver. The sender registers ``ready`` once and may launch a
transfer (``valid`` high, from a flop) in cycle *t* only if ``ready`` was high
at its pins in cycle *t* − 2. Every cycle with ``valid`` high at the receiver's
pins is a transfer, which the receiver must take. The receiver's skid buffer
covers the transfers already launched when its ``ready`` falls. With the top's
pipeline flops in both directions on ``desc``, a receiver whose ``ready`` is low
from cycle *r* can still see transfers in cycles *r* to *r* + 3 (four). On the
scheduler's ``credit`` ports, which have no pipeline flop, it is two (*r* and
*r* + 1).
``dec`` has no ready; a slice takes every decision.

Slice (``fas_slice``)
~~~~~~~~~~~~~~~~~~~~~

==================  ======  =====  ============================================================
Port                Dir     Width  Function
==================  ======  =====  ============================================================
``host_*``          in/out         the host stream, as at the top
``desc_valid``      out     1      descriptor of a closed frame
``desc_dest``       out     8      destination
``desc_slot``       out     5      slot holding the frame
``desc_beats``      out     5      beats, 4 to 16
``desc_half``       out     1      buffer half of the frame's first beat
``desc_ready``      in      1      scheduler can take descriptors
``dec_valid``       in      1      decision for a frame of this slice
``dec_slot``        in      5      slot of the frame
``dec_plane``       in      3      plane chosen
``dec_seq``         in      16     sequence number
``dec_start``       in      7      cycles from this decision at the pins to the first beat at ``beat_*``
``beat_valid``      out     1      beat to the crossbar
``beat_plane``      out     3      its plane
``beat_sof``        out     1      first beat of a frame
``beat_eof``        out     1      last beat of a frame
``beat_data``       out     256    payload
``beat_header``     out     64     header on the first beat; bits 30:29 are zero (the top fills them)
``cfg_timeout``     in      10     ``TIMEOUT`` register
``stat_packet``     out     1      pulse: a legal packet was accepted
``stat_error``      out     1      pulse: a packet was dropped
``stat_frame``      out     1      pulse: a frame closed (two closes in one cycle pulse in consecutive cycles)
``stat_backlog``    out     6      descriptors waiting in the slice, registered (one cycle behind)
==================  ======  =====  ============================================================

A decision seen at the slice's ``dec_*`` pins in cycle *d* sends the frame's
first beat at the ``beat_*`` pins in cycle *T* = *d* + ``dec_start``, and beat
*j* in cycle *T* + 2\ *j*. The frame's phase is *T* mod 2. The slot is free
for a new frame from the cycle after its last beat has been read from the
buffer.

The frame buffer is two halves of one beat a word (macros 0 and 1 the even
half, 2 and 3 the odd half). Beat *j* of a frame whose first beat is in half
*h* lies in half (*j* + *h*) mod 2, at word ``slot * 8 + j / 2``. Each half
writes in even cycles and reads in odd cycles. The read cycles alternate
between the phases: phase 0 reads in cycles 1 mod 4 and phase 1 in cycles
3 mod 4, and in its read cycle a phase reads one beat from each half.

The beats that one phase sends form runs. A frame continues the run of the
previous frame on its phase when its first beat follows that frame's last
beat by exactly two cycles; otherwise it starts a new run. Beats 2\ *m* and
2\ *m* + 1 of a run (counted from the run's first beat, across frames) form a
pair, and the last beat of a run with an odd count is a pair on its own. A
pair whose first beat is sent in cycle *D* is read in the latest read cycle of
its phase that is no later than *D* − 3. The scheduler guarantees that the
two beats of every pair lie in opposite halves: a frame that continues a run
of odd length starts in the half opposite to that run's last beat. It also
guarantees ``MIN_START`` ≤ ``dec_start`` < ``MIN_START`` + ``HORIZON``, so that a
frame's decision is known before the pair that joins it to the previous frame
is read, and that frames of one slice on one phase do not overlap and arrive
in start order (each frame starts no earlier than two cycles after the last
beat of the frame decided before it on that phase).

For example, a 5-beat frame in half 0 on phase 0 ends with its beat 4 in half
0, so its run has odd length and ends in half 0. A 5-beat frame in half 1 can
follow it back to back (pair: beat 4 of the first, beat 0 of the second). A
frame in half 0 must either start at least two cycles later, which begins a
new run, or go to the other phase.

Scheduler (``fas_sched``)
~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =====  ============================================
Port                          Dir    Width  Function
============================  =====  =====  ============================================
``descN_*``                   in            descriptor from slice ``N`` (through the top's flop)
``descN_ready``               out    1      registered ready to slice ``N``
``decN_*``                    out           decision to slice ``N`` (through the top's flop)
``creditP_valid``             in     1      credit return from the top's intake
``creditP_dest``              in     8
``creditP_limit``             in     8
``creditP_ready``             out    1      registered ready to the intake
``cfg_weight``                in     64     weight of plane ``P`` in bits ``8P+7:8P``
``stat_decision``             out    1      pulse: a decision was made
``stat_refusal``              out    4      pulse on bit ``N``: slice ``N``'s head was refused (no eligible plane)
============================  =====  =====  ============================================

The scheduler takes descriptors from the four slices' queues in round robin
and keeps each slice's order. In its cycle *u* it decides for one descriptor;
the decision is at the scheduler's pins in cycle *u* + 1 and at the slice's
pins in cycle *d* = *u* + 2. It keeps, for every plane, the cycle at which the
plane is next free, and for every phase of every slice the cycle at which the
phase is next free (two cycles after its last booked beat), whether the
phase's current run has odd length, and the half of its last booked beat.

For each plane *p* and each phase *f* of the descriptor's slice, the phase
floor is the phase's free cycle, plus 2 when the frame could continue the
phase's run (the phase is free no earlier than *u* + 12) and that run has odd
length and ended in the descriptor's ``half``. The candidate start *T* is the
earliest cycle with *T* ≥ max(*u* + 12, plane *p* free, phase floor) and
*T* mod 2 = *f*. For each plane the phase with the smaller *T*, counting
``RUN_PENALTY`` more for a phase whose floor had 2 added, is chosen (ties to
phase 0), and the plane's delay is that phase's *T* minus (*u* + 12). A plane is eligible when
``limit - consumed`` (modulo 256) is at least ``beats`` and the delay is below
``HORIZON``. The score is the credit, counted up to 16 beats, minus the delay
minus ``WEIGHT[p]``; the highest score wins, and ties go to the lower plane.
Credit beyond the longest frame is not counted, because a plane rich in
credit would otherwise win over an earlier plane by booking far ahead, and
frames would pile up at the horizon (with a limit of 255 on every plane,
back-to-back 5-beat packets on four ports were then accepted at only 3.634
beats a cycle).

The decision books plane *p* and phase *f* until *T* + 2 ``beats``. If *T*
equals the phase's free cycle, the frame continues the phase's run, whose
length parity changes by ``beats``; otherwise the run restarts with ``beats``.
The half of the last booked beat becomes ``half`` XOR ((``beats`` − 1) mod 2).
The decision debits ``beats`` from the plane's credit, takes the destination's
sequence number and adds one to it, and sends ``dec_start`` = *T* − *d*. A
head with no eligible plane is refused, stays at the head, and is tried again.

Credit returns, debits and sequence numbers live in SRAM words that hold
several destinations. The scheduler never reads and writes one SRAM word at
the same edge. It merges a credit return and a debit that meet on one word,
delays a return that meets a read or another word's debit, and writes every
return within 16 cycles of its reaching the head of its plane's queue. While
the return at the head of plane ``P``'s queue has waited 4 cycles or more,
planes 2⌊``P``/2⌋ and 2⌊``P``/2⌋ + 1 are not eligible, so no debit takes the
write port from it. While a
plane's queue holds returns, one of them is written at least every 8 cycles,
as fast as a plane may send them.

A head that keeps being refused, for credit or at the horizon, is protected
once it has been refused 8 times. Until it is decided, other slices' heads for
its destination wait, unless they have been refused 8 times as well, so the
credit that comes back for that destination is kept for it. A head kept
waiting this way is not tried, and the bounds below count for it from the
decision of the last head that it waited for. Heads refused 8 times also
take the hold one at a time, in turn from the slice after the last holder.
While a head holds, other slices' frames to its destination wait, and the
planes that had credit for it at its last refusal but were booked to the
horizon are not eligible for other slices' frames. The hold ends when the head
is decided, or when it has lasted 128 cycles and another head waits for it. A
head that gives up the hold keeps the protection of its destination. A head
for which one plane keeps enough credit from its first refusal on, or from
the decision of the last head that it waited for, is thus decided within 512
cycles of that point, plus the hazard cycles below. From its first refusal
that is 42 cycles for its first 8 tries (one at most every 6 cycles); from
such a decision it is 48, since the head may not have been tried yet, is
first tried within 6 cycles of the decision and keeps the refusals that it
had before. Then come 2 cycles to take the hold, 3 x 129 for the holders
ahead of it and 50 for its own hold, in which the reservation acts within 11
cycles, the plane (booked at most 94 cycles ahead) falls below the horizon
32 cycles later, and the head is tried again within 6: 481 cycles in all
from a first refusal, 487 from a decision.

A head refused for credit waits for returns. After its eighth refusal the
only frames of other slices that can take its destination's credit are at
most one head of each slice, one that was in c3 or c4 at that refusal or had
been refused 8 times too. Where one plane's adapter
returns at least *b* beats for the destination every *t* cycles and that plane
stays below the horizon, a head of *L* beats is decided within
42 + *t* x ceil((*L* + *M*) / *b*) + 22 cycles of its first refusal, or
48 + *t* x ceil((*L* + *M*) / *b*) + 22 cycles of the decision of the last
head that it waited for, plus the hazard cycles below. *M* is the length of
those other heads together, 48 beats at most, and the last 22 cycles are 16
for the return to be written and 6 for the next try. A 16-beat head that
shares its destination with one other slice's 4-beat frames, at 4 beats
every 48 cycles, is thus decided within 304 cycles of its first refusal, or
310 of such a decision. Where that plane is booked to the horizon once its
credit covers the head, the bound of 512 cycles applies from then on.

A head waits while a decision for its own destination is in c3, or while a
decision in c4 shares its sequence word, or while a return that has waited 4
cycles waits for its credit word. A slice whose head is in c3 or c4 is not
arbitrated, and a head held by a hazard or by the refusal hold does not hold
back another slice's head. A descriptor that reaches the head of its slice's
queue is decided (or refused) within 4 cycles, and in the next cycle when no other slice competes,
unless it shares a sequence word with another descriptor in flight or at a
head, or a credit return that has waited 4 cycles is being written to its
credit word (``dest[7:1]``); each such return holds it one cycle more. Heads
that wait together are taken in the order in which they reached the head, and
a refused head reaches it again when its refusal is known.
From ``desc_valid`` at the slice's pins (cycle c0) to the decision in the
slice's input flop (cycle c7) that is 7 cycles without contention and at most
11 with contention from the other slices. Descriptors that share a sequence
word are spaced by the hazard rule and can wait longer: four descriptors to
destinations 8 to 11 from the four slices in one cycle put the last decision
in its slice's input flop at c0 + 12. The requirements bound only the
uncontended case.

The stages are: c1 the top's pipeline flop, c2 the scheduler's queue, c3 read
addresses at the SRAM pins, c4 SRAM data, scores and choice (cycle *u*), c5
decision at the scheduler's pins and write-back at the SRAM pins, c6 the top's
pipeline flop and the SRAM write, c7 the slice's input flop.

