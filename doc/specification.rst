Mevagissey-FAS specification
============================

The frame aggregator and plane sprayer (FAS) sits in the ingress of a fabric
chip, which carries four of them. Each FAS takes four 200G host ports, packs
their packets into frames per destination and sprays the frames over eight
100G fabric planes. Every frame carries a sequence number for its destination,
so the egress at the far end can put the frames of one destination back in
order. The block is built in ASAP7 at 850 MHz as a two-level hierarchy: four
copies of one slice partition, one scheduler partition and a top that holds
the crossbar, the credit intake and the register slave.

What is seen at the ports and registers, cycle by cycle, is in the interface
specification. This document explains how the block does it, and derives its
sizes, budgets and margins.

Levels and names
----------------

=========  =============  ============================  ==========  ======  ======================================
Level      Module         Instances                     Cells,      Cells,  Macros
                                                        synthesis   routed
=========  =============  ============================  ==========  ======  ======================================
slice      ``fas_slice``  ``u_slice0`` to ``u_slice3``  20,124      24,555  4 x ``fakeram_256x128`` (single port)
scheduler  ``fas_sched``  ``u_sched``                   15,591      18,508  1 x ``fakeregfile_64x64`` and
                                                                            4 x ``fakeregfile_128x64`` (two port)
top        ``fas_top``    the die                       16,489      31,224  none
=========  =============  ============================  ==========  ======  ======================================

The cell counts are from runs route-08 (slice), route-09 (scheduler) and
fas_top-08 (top), without taps and fill. The top's figures are its own cells,
without the partitions. The routed counts include the clock trees, hold
buffers (4.5%, 4.9% and 5.5% of each level's cell area) and the port
buffers. The whole block holds 4 x 24,555 + 18,508 + 31,224 = 147,952 routed
cells, of which 112,576 come from synthesis.

Release 2.1 adds spare cells at every level, in groups of 18 (Spare cells
of release 2.1, under Floorplan), and version cells at the top. They are
counted apart from the cells above.

=========  ======  ===========  ==========  =========  ===========  =====================  ======
Level      Groups  Spare cells  Area, um²   Own cells  Cells, all   Standard cells, um²    Share
=========  ======  ===========  ==========  =========  ===========  =====================  ======
slice      25      450          52.852      25,585     26,035       4,520.733              1.17%
scheduler  14      252          29.597      18,964     19,216       2,835.912              1.04%
top        79      1,422        167.014     33,275     34,697       4,508.369              3.70%
top, 2.2   79      1,407        165.352     33,290     34,697       4,508.369              3.67%
=========  ======  ===========  ==========  =========  ===========  =====================  ======

The figures are those of the 2.1 layouts of run spare-01, the top's after
its hold ECO, as the spare check and the design targets read them in the
record run signoff-08. Own cells are the level's standard cells without
spares, taps, fill and decap, and the last two columns count the spares
in. The share is the spare cells' part of the level's standard-cell area,
which counts every standard cell but fill, decap and taps. The whole block
carries 4 x 25 + 14 + 79 = 193 groups, 3,474 spare cells and 408.0 um² of
them, and 4 x 26,035 + 19,216 + 34,697 = 158,053 routed cells with the
spares, 154,579 without. The version cells are eight tie cells in the
register slave that hold ``ID[7:0]``, each with a tie of the other polarity
beside it, 16 cells that are counted with the top's own cells and not as
spares.

Release 2.2 has exactly the cells of the 2.1 top in their places and the
partitions of 2.1, and its ECO wires 15 of the top's spare cells into the
bus error flag (run status-01). From 2.2 on the counts are therefore given
with and without the unused spares, and a used spare counts as one of the
level's own cells. The row of the 2.2 top gives its 1,407 unused spare
cells, their area and their share. The 15 used cells take 1.662 um², so
the block carries 3,459 unused spare cells and 406.4 um² of them, and
158,053 routed cells with the unused spares, 154,594 without.

The 21 SRAMs have 26 clock pins, because every two-port macro has a read and a
write clock. SRAMs, clock gates and synchronizers are instantiated through the
wrappers ``fas_sram_*``, ``fas_clock_gate`` and ``fas_sync``. The kit has no
usable simulation model for the two-port macros, so we write our own with the
LEF's pin names. Timing through the SRAMs rests on the kit's typical-only
views, so every SRAM timing figure is an estimate.

Clock ``clk``, reset ``rst_n`` (active low) and four scan chains exist at every
level. The SDC clock is ``fclk`` (1176 ps) in mode ``func`` and ``sclk``
(10 ns) in mode ``shift``. ``CONTEXTS`` is 16 (see Sizing).

Data flow
---------

Slice
~~~~~

A slice takes one host port as a 256-bit valid/ready beat stream. A packet is
4 to 16 beats, and its destination and length come with its first beat. At
that beat the destination is looked up in the context table, which holds the
open frames. A packet that fits in its destination's open frame is appended.
Otherwise the open frame closes and the packet opens a new frame. A frame also
closes at 16 beats, and when it has been idle longer than the timeout
register. The timer acts only between packets, so a frame never closes in the
middle of a packet.

Frames are kept in a buffer of four ``fakeram_256x128``. Macros 0 and 1 form
the even half and macros 2 and 3 the odd half, so each half stores one beat a
word, and each half has its own address and enables. A slot is 8 words in each
half, that is 16 beats, and the 256 words give 32 slots. A frame owns one slot
from the moment it opens until its last beat has been read. Beat *j* of a frame
lies in half (*j* + *h*) mod 2. The starting half *h* is chosen when the frame
opens: the half with the shorter write queue, and on a tie the half after the
last beat written, which keeps the write load of the two halves even. Both
halves write in even cycles and read in odd cycles. A write queue of 4 beats
per half absorbs the cycles in which two beats want the same half, and lowers
``host_ready`` when it is nearly full.

The number of open frames is limited to
``OPEN_LIMIT = min(CONTEXTS, SLOTS - SLOT_RESERVE)`` = 16, so that closed
frames waiting for their decision always have slots to move through. When a
packet for a new destination finds ``OPEN_LIMIT`` frames open, the oldest one
closes at once. ``host_ready`` falls between packets when no slot is free for
a new frame, and never inside a packet for lack of a slot.

A closed frame's slot number enters a ring of 32 entries, one per slot, and
its descriptor (destination, slot, beats, starting half) is offered to the
scheduler in the order the frames closed. The decision that comes back names
the plane, the sequence number and a start delay. The slice then reads the
frame and sends one beat every second cycle to the crossbar, with the 64-bit
header on the first beat. Since the output runs at one beat a cycle, the slice
carries two frames at once, one in even and one in odd cycles. We call these
the slice's two phases.

Buffer reads
~~~~~~~~~~~~

Each half can read one beat in each odd cycle, and the two phases take turns:
phase 0 reads in cycles 1 mod 4 and phase 1 in cycles 3 mod 4. In its read
cycle a phase reads one beat from each half. A phase therefore gets two beats
every four cycles, which is exactly what it sends, but only if the two beats it
needs next lie in opposite halves.

Inside a frame that is always so, because consecutive beats alternate halves.
The trouble is at the joins. The beats that a phase sends back to back form a
run, which can span several frames: a frame continues the run when its first
beat follows the previous frame's last beat on that phase by two cycles.
Otherwise it starts a new run. A run is read in pairs, beats 0 and 1, 2 and 3
and so on, counted from the start of the run, and a run of odd length ends
with a pair of one beat. Each pair is read in the latest read cycle of its
phase that is at least 3 cycles before its first beat leaves. When a run has
odd length at the end of a frame, the last beat of that frame and the first
beat of the next one form a pair, and they must lie in opposite halves. The
scheduler takes care of that when it books the next frame.

An example with 5-beat frames on phase 0 helps. Frame A starts in half 0, so
its beats lie in halves 0, 1, 0, 1, 0. Beats 0 and 1 form a pair, beats 2
and 3 another, and beat 4 is left over in half 0. Frame B may follow back to
back only if it starts in half 1: its beat 0 then pairs with A's beat 4. The
run is now 10 beats long, an even length, so a third frame can join it in
either half. If B starts in half 0 instead, back to back would put both beats
of the joining pair in half 0. The scheduler then starts B at least two
cycles later, which begins a new run and reads A's beat 4 alone, or puts B on
phase 1.

The pair that joins a frame to the previous one is read up to 8 cycles before
the frame's first beat. ``MIN_START`` is 10, so the slice has the decision two
cycles before that read and can look up the frame's slot and half in time.

Scheduler
~~~~~~~~~

The scheduler takes one descriptor a cycle from the four slices in round
robin, keeping each slice's order. Each slice has a queue of 8 descriptors in
the scheduler (sized below). For every frame it reads the destination's
sequence number and the credit of all eight planes, picks a plane, debits it
and returns the decision.

The sequence SRAM (``fakeregfile_64x64``) holds four 16-bit sequence numbers a
word, addressed by ``dest[7:2]``. Credit SRAM *k* (``fakeregfile_128x64``)
holds planes 2\ *k* and 2\ *k* + 1, addressed by ``dest[7:1]``, so one word
carries an 8-bit limit and an 8-bit consumed count for two destinations on two
planes. One read of the four credit SRAMs gives all eight planes of one
destination. A valid bit per word, kept in flops, marks the words written since
reset. An unwritten word reads as zero and is first written with the full
mask, so no clearing sweep is needed and every port is ready in the first
cycle after reset.

=====  =============================================================
Edge   Stage
=====  =============================================================
c0     descriptor leaves the slice's output flop
c1     descriptor in the top's pipeline flop
c2     descriptor in the scheduler's queue
c3     arbitration and hazard check, read addresses at the SRAM pins
c4     SRAM data, scores, plane choice and debit (cycle *u*)
c5     decision at the scheduler's pins, write-back at the SRAM pins
c6     decision in the top's pipeline flop, SRAM written
c7     decision in the slice's input flop
=====  =============================================================

That is 7 cycles from descriptor to decision, against the 11 allowed. A frame
sees the debit of the previous frame to its destination three cycles after
that frame issued, and decisions for other destinations issue once a cycle.
The hazard check works on whole SRAM words rather than destinations, since
the sequence words hold four destinations and the credit words two. A credit
return is written only into the limit byte and a debit only into the consumed
byte. When they meet on one word they merge, and a return is held off a word
that is being read.

For each frame the scheduler looks at every plane and both phases of the
slice, and finds the earliest start at which the plane and a phase are both
free. A decision reaches the slice in cycle *u* + 2, so the earliest start is
*u* + 12. For every phase of every slice the scheduler keeps the cycle at which
the phase is next free, whether its current run has odd length, and the half
of its last booked beat. A frame that would continue an odd run that ended in
its own starting half cannot do so, so that phase's floor moves 2 cycles
later, and ``RUN_PENALTY`` (8 cycles) is added to that phase's start when the
two phases are compared. The scheduler thus takes the other phase unless that
one starts more than 8 cycles later. The exact rule is in the interface
specification.

A plane is eligible when its credit (limit minus consumed, modulo 256) covers
the frame and its delay is under the horizon of 64 cycles. The score is credit
minus delay minus the plane's weight, and the best score wins. The decision
books the plane and the phase until *T* + 2 x beats, so no plane ever gets
beats in two consecutive cycles.

A head that no plane can take is refused and retried. Once a head has been
refused 8 times, other slices' heads for its destination wait until it is
decided, unless they have been refused 8 times too, so that the credit that
comes back for that destination builds up for it. Such heads also take the
hold in turn. While one holds, the planes that had credit for it but were
booked to the horizon are kept for it, so that a plane is shared among the
slices that want it. A holder gives the hold up after 128 cycles when another
head waits, and keeps the protection of its destination.

The sequence and credit pipeline is a protocol that the egress depends on for
order, so it is model-checked in Murphi (``make model``). The protocol models
document gives what the models cover and what they leave out.

Top
~~~

The crossbar is an AND-OR multiplexer of 323 bits (valid, sof, eof, data and
header) for each plane, selected by each slice's ``beat_valid`` and
``beat_plane``, into output flops beside the plane pins on the east edge. Each
slice's beat bus is 326 bits, and every bit reaches all eight planes. The top
also holds one pipeline flop in each direction on every slice's descriptor and
decision paths, the credit intake and the AHB-Lite register slave. The intake
registers each credit port into a FIFO of 4 returns and drives its ready from
a flop.

Plane frame counters
~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds a 32-bit frame counter for each plane, ``PLANE_FRAMES[P]``
in the register map, as an ECO on the released top. Each plane's output flops
in the crossbar feed one more flop beside the plane pins, which is set for
one cycle when the beat that just left the port has ``valid`` and ``sof``
high (``plane_first``). The register slave registers the eight pulses again in
flops beside itself (``plane_first_q``), and each pulse there increments its
plane's counter, which sits with the other counters in the slave and is read
through the same read mux. The counters are reset to zero and wrap.

The counters are kept at the slave and not at the planes because of the
floorplan. The plane ports sit at the east edge and the slave sits west of
the crossbar column, so only one registered pulse per plane crosses the die,
eight wires in place of the 256 bits of the counters. With a flop at each end
of that wire, the new path is timed like the other counter paths of the top,
flop to flop in one cycle. The two pulse flops and the counter register delay
the count by three cycles from the plane port, and the interface
specification gives the cycle from which a read sees it.

Bus error flag
~~~~~~~~~~~~~~

Release 2.2 adds the ``STATUS`` register and moves the version byte of ``ID``
to 0x02. Management software that reaches the block through a bridge that does
not pass AHB ERROR responses on cannot tell that a transfer was refused, so the
slave keeps a flag that software can read and clear.

========  ==========  ====  ==========  ===================================================
Offset    Name        Type  Reset       Contents
========  ==========  ====  ==========  ===================================================
0x000     ``ID``      RO    0x46415304  block identifier and version
0x0E0     ``STATUS``  W1C   0           bit 0 ``BUS_ERROR``: a transfer got an ERROR response
========  ==========  ====  ==========  ===================================================

Releases 1.0 to 2.1 read 0x46415301 at ``ID`` and zero at 0x0E0, and 2.2
reads 0x46415302. The version byte of 2.2 changed two of the eight version
cells in metal, so bit 0 took a tie-low cell and bit 1 a tie-high cell.
Release 2.3 is laid out again and synthesizes its version cells at 0x03,
and release 2.4 at 0x04.

``BUS_ERROR`` is one flop in the slave (``bus_error``). Every ERROR response
sets it at the edge that ends the response's first cycle, which is the cycle in
which the registered response (``error_pending``) is high. A write of 1 to bit
0 clears it at the end of the write's data phase, as any register is written.
A write of 0 to bit 0 and a write to any other offset leave it as it is. Bits
31:1 read as zero and ignore writes, and the slave's synchronous reset clears
the flag. The first cycle of an ERROR response is a data phase of its own and
cannot meet the data phase of a write, so set and clear do not fall at one
edge. An assertion in the slave checks this.

A read returns the flag as it stands in the read's wait state, through the
read mux like the other registers. For example, a read of 0x100 taken in cycle
100 gets its ERROR response in cycles 101 and 102 and sets the flag at the end
of cycle 101. A read of ``STATUS`` taken in cycle 102 waits in cycle 103 and
returns 1. A write of 1 to ``STATUS`` taken in cycle 104 clears the flag at the
end of cycle 105, and a read taken in cycle 105, right behind the write,
returns 0.

Throughput
----------

A 200G port carries 200 / (256 x 0.85) = 0.919 beat a cycle at 256 bits and
850 MHz. Four ports offer 3.68 beats a cycle.

================================  ==========  =========  ======
Resource                          Capacity    Offered    Margin
================================  ==========  =========  ======
decisions, 4-beat frames          1.0         0.92       8%
planes (8 at one beat in two)     4.0 beats   3.68       8%
slice output (two phases)         1.0 beat    0.919      8%
frame buffer writes (two halves)  1.0 beat    0.919      8%
================================  ==========  =========  ======

Frames of more than 4 beats need fewer decisions. A plane at one beat every
second cycle carries 0.5 x 217.6 = 108.8 Gb/s, and the header travels beside
the payload, so a 100G plane is not the limit.

The 8% must also absorb the gaps that booking leaves. The run and pair rule
costs a gap only when a frame would join an odd run in the wrong half and
the other phase is not free soon enough. The booking cycle model (see Sizing), with
every port at 0.919 beat a cycle, every packet to a new destination and
``OPEN_LIMIT`` = 16, carries the full 0.919 beat a cycle on every port for
back-to-back packets of 5 beats, of 7 beats, and of lengths mixed from 4 to
16 beats. The first booking rule tied every start to a residue modulo 4 set
by the frame's starting half, and in the same model it gave 0.833, 0.875 and
0.900 beat a cycle for 5, 7 and 9 beats (design review R17). These are model
figures.

The RTL gives the same result on the bench. Run ``test=lengths`` (seed 1)
accepts 1.000 beat a cycle on port 0 alone with back-to-back 5-beat packets,
and 3.676 beats a cycle on four ports at 200G, both with 5-beat packets and
with lengths from 4 to 16 beats. Run ``test=workload`` accepts 3.676 beats a
cycle with 4-beat packets and makes 1.000 decision a cycle while every slice
has descriptors waiting.

Sizing
------

Method
~~~~~~

We size the buffers with the occupancy chain of *Pixel readout Markov
occupancy model* (section III, Modeling of the architecture). The
occupancy of a buffer is a chain of states 0 to *N*. In a cycle it goes up with
the arrival probability *b* and down with the release probability *d*, and
overflow is the transition out of the full state *N*, with probability
*b* x *v*\ :sub:`N` a cycle, where *v* is the stationary distribution. Where
two processes interact, the paper joins them in one chain. The *Pixel readout
architectures* slides (Barrel optimal depth, and Efficiencies) add that the
mean input rate must stay below the output rate, and the depth only has to
absorb its fluctuations. In our case an overflow loses nothing, because every
buffer has a ready signal, but it costs throughput.

The chains are checked against a cycle model of the four slices and the
scheduler, written for this sizing. It follows the booking rule of the
interface specification, runs and pairs included, with ample credit, and
leaves out the SRAM word hazards. It lowers a port's ready at fewer than two
free slots, one slot earlier than the RTL, so it is slightly pessimistic. Each
model figure below comes from 400,000 cycles after 5,000 of warm-up, with
seed 1 unless more seeds are named. All figures in this section are model
results, not measurements of the RTL.

The rates come from the workload that stresses the slots most: every port at
0.919 beat a cycle, 4-beat packets, every packet a new destination, and a
timeout longer than ``OPEN_LIMIT`` packet times, so that ``OPEN_LIMIT`` frames
stay open and every new packet pushes out the oldest open frame. A frame then
closes at every packet start, *b* = 0.919 / 4 = 0.230 a cycle.

A closed frame holds its slot from its close until its last beat is read. For
4-beat frames the hold is made up as follows (mean, in cycles, from the cycle
model with seeds 1 to 3).

=============================================  ======
Step                                           Cycles
=============================================  ======
close to descriptor at the output flop (c0)    1
c0 to the decision cycle *u* (c4)              4
round-robin wait                               0.5
*u* to the earliest start (2 + ``MIN_START``)  12
booking delay                                  0.8
first beat to slot free (4 beats)              3.5
total                                          21.8
=============================================  ======

The longest hold seen over the three seeds is 27 cycles.

Slots and slot reserve
~~~~~~~~~~~~~~~~~~~~~~

The 32 slots are what the four macros hold. Their 256 words of two beats make
512 beats, or 32 slots of 16. With ``OPEN_LIMIT`` = 16 the closed frames have
the remaining 16 slots (``SLOT_RESERVE``). ``host_ready`` falls when no slot is
free, so the full state is 16 closed frames.

The chain in the paper's form, with *b* = 0.230 and each of *n* closed frames
released with probability 1/21.8 a cycle, gives the following.

=======  ======  =======  ================  =======================
Reserve  States  P(full)  Overflow a cycle  Mean cycles to overflow
=======  ======  =======  ================  =======================
8        9       0.105    2.4e-2            150
12       13      5.6e-3   1.3e-3            1,830
16       17      5.9e-5   1.4e-5            1.3e5
20       21      1.6e-7   3.6e-8            4.5e7
=======  ======  =======  ================  =======================

Read as it stands, this chain asks for a reserve of 18 to 20. It is too
pessimistic for 4-beat frames, though. Its arrivals are memoryless, so it lets
frames close in consecutive cycles, while a port can start at most one 4-beat
packet every 4 cycles, and the holds are nearly constant. If every hold is at
most *H* cycles, at most *H* / 4 frames (rounded up) are closed at once, so a
reserve of 16 holds the port only when holds pass 60 cycles, against the 27
seen. The paper's joined chain, which puts the packet's beat count and the
age of every closed frame into the state, was solved for the first reserve of
8, with the port held at fewer than two free slots. It held the port only
from holds of 29 cycles, where the count gives 25, so the count is on the
safe side. The cycle model never saw more than 7 closed frames in a slice
with 4-beat packets, and the port was never held.

Longer frames change this. With lengths drawn uniformly from 4 to 16 beats,
the planes still run at 92%, but the frames vary in length, so the booking
delay grows (a mean of 33 cycles and up to the horizon) and the hold reaches
146 cycles. The cycle model then measures the following.

=======  ===============  ========================  ==================
Reserve  ``OPEN_LIMIT``   Accepted beats a cycle    Cycles ready low
=======  ===============  ========================  ==================
8        24               0.904                     1.6%
12       20               0.918                     0.12%
14       18               0.919                     0.015%
16       16               0.919                     0.000%
=======  ===============  ========================  ==================

Under the first booking rule the same case gave 0.901 beat a cycle with a
reserve of 8 (design review R18). A reserve of 14 keeps the full rate, and 16
keeps it without the port ever being held, so ``SLOT_RESERVE`` is 16 and
``OPEN_LIMIT`` is 16. At
the reset timeout of 64 cycles the open frames number about 0.23 x 68 = 16 for
4-beat packets and far fewer for longer ones, so the reserve matters mostly
when software raises the timeout.

Contexts
~~~~~~~~

The context table builds ``OPEN_LIMIT`` entries, so a context above
``SLOTS - SLOT_RESERVE`` = 16 could never hold a frame. The first synthesis
(run partitions-01, with the first egress and a reserve of 8) counted 17,645
slice cells at ``CONTEXTS`` = 16, 18,485 at 20 and 19,382 at 24, about 217
cells a context. With the run and pair egress and the reserve of 16 the slice
synthesizes to 20,124 cells (partitions-04), and every value from 16 to 24
builds the same 16 contexts. ``CONTEXTS`` is therefore 16. It is the largest
value whose every context can hold a frame, and it gives the slice 20,124
cells, as near the planned 20,000 as any value of the range.

Descriptor ring
~~~~~~~~~~~~~~~

The ring has one entry per slot. A descriptor exists only for a closed frame,
and a closed frame holds its slot until it has been sent, so the ring cannot
overflow and needs no chain.

Scheduler descriptor queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 8 entries in the scheduler. Four of them take the transfers
that can still arrive after the queue's ready falls, because the ready and
descriptor paths each pass one top pipeline flop. The rest cover the ready
loop of about 8 cycles from an entry leaving to its replacement being
decidable. At the slice's steady rate of one descriptor in 4 cycles that is 2
entries, and the last 2 absorb the bursts that timeouts cause. When all four
slices contend, round robin serves each head once in 4 cycles, *d* = 0.25.
The chain with *b* = 0.230, *d* = 0.25 and 9 states is full 7.1% of the time
and first fills after 321 cycles on average. A full queue only keeps
descriptors in the slice's ring while the scheduler decides for other slices,
so nothing is lost and the decision rate stays at one a cycle. The cycle
model never held more than 2 entries for one slice.

Credit FIFO
~~~~~~~~~~~

Each credit port has a FIFO of 4 returns in the intake. A plane sends at most
one return in 8 cycles, so *b* = 0.125 (memoryless, which is pessimistic). A
return is written when its credit SRAM's write port is free of a debit or when
it merges with one. A credit SRAM takes a debit in 0.92 x 2/8 = 23% of cycles,
so *d* = 0.77, and *d* = 0.38 when both planes of the SRAM have returns
waiting.

=======  =========  ============================  =========================
*d*      P(full)    Held returns a cycle          Mean cycles to overflow
=======  =========  ============================  =========================
0.77     1.2e-5     1.5e-6                        7.9e5
0.38     3.2e-3     4.0e-4                        3.7e3
=======  =========  ============================  =========================

A held return waits at the adapter, since the port's ready is low, and is
never lost. The interface specification lets a return wait up to 16 cycles
at the head of its queue. If that bound became the sustained rate
(*d* = 1/16), the FIFO would be full 55% of the time.

Floorplan
---------

Sizes are width x height in um, from the placed runs named.

=========================  ================  ==============================================
Object                     Size              Place
=========================  ================  ==============================================
slice                      185.6 x 90.2      four in a column at the west edge, 3 um apart,
                           (partitions-04)   ``u_slice0`` at the south
slice SRAMs                4 x 16.72 x 84    one row across the slice's height at its
                                             centre, in two pairs whose pins face one
                                             logic channel of 12 um each
scheduler                  82.1 x 82.4       east of the slice column at mid-height, 6 um
                           (route-09)        from it
crossbar and intake        column 72 wide    along the east edge, plane flops beside their
                                             pins
die                        353.3 x 382.9     aspect 0.92
                           (fas_top-08)
=========================  ================  ==============================================

``u_slice0`` and ``u_slice1`` are mirrored about the x axis (MX), and
``u_slice2`` and ``u_slice3`` are placed in R0. One slice netlist and one
constraint set serve all four placements.

Utilization counts the macros, as sign-off measures it: the synthesized cells
and the macros over the core. Every partition starts at 56% at the floorplan.
The core sits 1.08 um inside the die at every level.

Slice outline
~~~~~~~~~~~~~

The height follows from the SRAMs. Their 84 um with 2 um of rows above and
below, rounded up to 326 rows, gives a core of 88.02 um and a die of 90.18 um.
The width follows from the area. The cells of partitions-04 (3,423 um²) and
the macros (5,618 um²) at 56% need a core of 16,144 um², which is 183.4 um
wide, so the die is 185.6 um wide. Across the width, the macro row takes
4 x 16.72 + 2 x 12 = 90.9 um at the centre. This leaves about 46 um on each
side, for the host logic to the west of the row and the egress logic to the
east. The cells take a third of the room beside the macros at the start, and
taps add half a point of utilization.

The macro pins lie on one long edge of each macro on M4, and the macros block
M1 to M4, so the slice crosses the row on M5 and M6. Every signal pin of the
slice is on M4, on its east and west edges. ``u_slice0`` and ``u_slice1`` are
mirrored about the x axis, and only one horizontal layer's tracks can map onto
the top's under that mirror, because the M4 and M6 grids need different
offsets (run fas_top-05). Host pins (272) are on the west edge. Beat pins
(326) are in the north part of the east edge. Descriptor, decision,
configuration and counter pins are in the middle of the east edge, beside the
clock pin at its centre, and reset and scan pins are south of them. The east
edge holds 409 pins against some 930 M4 places two tracks apart. Mirroring
the southern pair puts the beat pins of ``u_slice0`` and ``u_slice1`` at their
south ends, so no beat bus has to pass the scheduler, and the descriptor and
decision pins of ``u_slice1`` and ``u_slice2`` face the scheduler.

Scheduler outline
~~~~~~~~~~~~~~~~~

The five macros take 28 x 8.36 + 4 x 33.6 x 8.36 = 1,358 um². With the
2,232 um² of cells of route-09's synthesis, 56% needs a core of 6,411 um²,
which gives 80.0 x 80.2 um of core and 82.1 x 82.4 um of die. Descriptor
and decision pins are on the west edge, slice 0 to the south, credit pins on
the east edge, and configuration, counter, reset, scan and clock pins on the
south edge.

Die
~~~

The height is the slice column, 4 x 90.18 + 3 x 3 = 369.7 um, plus 5.4 um at
the north and south edges, rounded up to rows, which gives a core of
380.7 um and a die of 382.9 um. Across the die we have a margin of 5.4 um at
the west edge, the slice (185.6 um), a gap of 6 um, the scheduler (82.1 um)
and the crossbar column. The column is set by wiring. Four beat buses of 326
bits run north and south along it to reach all eight planes, and half the
tracks of M5 and M7 (pitches 0.048 and 0.064 um) give 18.2 wires per um, so
the 1,304 wires need 72 um. That makes 5.4 + 185.6 + 6 + 82.1 + 72 = 351.2 um
of core and 353.3 um of die. The aspect of 0.92 keeps the outline near square.
The top's pipeline flops and register slave are meant to sit between the
column.

The partitions take 73,713 um² of the die's 135,272 um². The top's own cells
are 2,402 um² after synthesis, 4,289 um² at 56%, so its region is set by
wiring. At the start the partitions and the top's cells fill 56.9% of the
core (fas_top-08). Every row that no cell uses, the region east of the slices
among them, takes decap cells in the fill step. Each
partition is moved by less than 0.2 um so that its pins lie on the top's
tracks, and all 3,160 partition pins are on track in fas_top-06. The widest
plain channel is 6.0 um, between ``u_slice1`` and the scheduler, within the
specification's limit of 10 um.

The east edge carries 2,736 pins (eight planes of 324 and eight credit ports
of 18) over 383 um, about 0.14 um a pin, or five M4 and M6 tracks. The west
edge carries the 1,088 host pins, 0 to 3 from south to north. Clock, reset,
AHB-Lite and scan pins are on the south edge, with the clock pin on an M7
track near its middle.

Die cost
~~~~~~~~

The top's own cells use little of the die that the partitions leave them.
In the routed top of fas_top-08 (release 1.0), its 31,224 cells (taps, decap
and fill left out) take 4,000 um², which is 6.6% of the 60,185 um² outside
the partitions and their 0.54 um halos (run die-01). Decap fills 89% of that
region. The cause is the outline, which the partitions and the beat buses
set, not the top's logic. The slice column sets the height, and the slice,
the scheduler and the crossbar column set the width.

The height cannot shrink as long as every host port is on the west edge
beside its own slice. The four slices then stand in one column, and each
slice is as tall as its SRAM row. A denser arrangement can only narrow the
die, and release 2.0 does so with the narrow outline below. Measured on the
routed tops (run die-02):

=============================================  ====================  ===========  ======  ===========
Outline                                        Die, um               Area, um²    Aspect  Top's cells
=============================================  ====================  ===========  ======  ===========
release 1.0 (fas_top-08)                       353.3 x 382.9         135,273      0.92    6.6%
release 1.1, with the counters                 353.3 x 382.9         135,273      0.92    7.7%
release 2.0, the narrow outline (signoff-06)   297.9 x 382.9         114,040      0.78    10.8%
=============================================  ====================  ===========  ======  ===========

The narrow outline saves 21,233 um², 15.7% of the die. Its aspect of 0.78 is
about as narrow as we still call near-square. Decap still fills 83% of the
top's region, most of it above and below the scheduler and in the crossbar
column, which wiring sets.

Narrow outline (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the function, the pins and the slices of release 1.1 and
narrows the die by reshaping the scheduler (``fas_sched_narrow``, the same
netlist) and the crossbar column.

=========================  ==================  ==============================================
Object                     Size                Place
=========================  ==================  ==============================================
slice                      185.6 x 90.2        as in release 1.1, the same routed slice
scheduler                  45.0 x 152.0        east of the slice column at mid-height, 9.7 um
                           (sched-narrow-01)   from it
crossbar and intake        column 50 wide      along the east edge, plane flops beside their
                                               pins
die                        297.9 x 382.9       aspect 0.78
                           (narrow-01)
=========================  ==================  ==============================================

The scheduler's five register files (8.36 um wide, 33.6 um tall, the
sequence file 28 um) stand upright in two columns that face one channel of
8 um, the credit files in two facing pairs and the sequence file above one
pair, in the north-east corner of its core. That takes 24.7 um of the
42.8 um core width and 97.4 um of its 149.9 um height, and keeps the four
credit files within 68.3 um, so the credit loop, which reads all four and
writes the debit back, stays short. One column would need 166.7 um. Its
cells and macros (3,590 um²) fill 55.93% of the core at the start, which
makes a die of 6,837.7 um² (design review N2). Each slice's descriptor and
decision pins face that slice's own pins, those of ``u_slice0`` and
``u_slice3`` at the scheduler's ends.

219 of the 326 beat pins of ``u_slice1`` and as many of ``u_slice2`` face
the 152 um scheduler, which no top layer crosses from west to east, so
their wires run along the channel to its ends before they turn east. In a
6 um channel that overflowed global routing by some 2,000 tracks at both
ends (run narrow-01, design review R28). The channel is 9.7 um, the most
that stays under 10 um once the scheduler sits on its pin tracks, and the
crossbar column gives that width back at 50 um, 72% of the M5 and M7 tracks
for its 1,304 beat wires. That departs from the plan, which kept the column
at 54 um unless global routing showed no overflow there: no width met that
literally (17 tracks left over at 54 um, 20 at 50 um, each on an edge with
free tracks), and detailed routing of both ended without a violation. The
die is then 5.4 + 185.6 + 9.7 + 45.0 + 50 = 295.7 um of core and 297.9 um
of die.

Every top pin keeps its edge, layer and order of release 1.1, and the east
and west pins their places, from a pin plan written from the released top.
The south pins east of the clock are spread over the narrower edge in their
1.1 order. The clock pin stays under the channel between the slice column
and the scheduler, on the M7 track nearest its middle that is clear of the
grid's straps (x = 196.5 um, 0.66 of the south edge).

The scripted trunk keeps its plan, but the top's registers hang below two
roots: those west of the scheduler's east edge (the pipeline flops in the
channel and the register slave south of the scheduler) and the rest. The
branches to the scheduler and to the eastern root run round the tall
scheduler on the layers below M7, so the branch balance reads global routes
rather than the placement's estimate, and the top's registers are balanced
one pad (18 ps at SS) later than the partitions, which keeps the inputs
into the partitions' hold (runs narrow-02, design review R30 and R31).

Spare cells of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps the outlines, pins, macro places, grid and clock
structure of 2.0, and every level of run spare-01 has the die of 2.0. It
adds groups of spare cells at every level and the version cells at the top,
so that a later fix is a change of metal and vias only (integration notes,
section Metal-only changes on this base). A group is 18 RVT cells in two
adjacent rows, 7.83 um of row and 2.114 um²: two inverters, two buffers, two
hold delays, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an AO22 as a
mux, a flop, a scan flop, a tie-high and a tie-low. Every input is on the
group's own tie-low net and every output is open, and every cell is fixed.

The design case sets the density: a fix of up to 16 gates, 4 flops and 8
hold delays within one 60 x 60 um region of a level. The hold delays, two a
group, decide it, so such a region must hold four groups, which a grid of
30 um gives. A channel under 15 um wide holds only two groups in a 60 um
stretch at that pitch, so every such channel, between two facing blocks
with nothing between them or between a block and the core's edge, first
gets a column of groups at 15 um (design review S3 and S8). Then each
30 um tile of the core that holds standard cells and no group gets one at
the free place nearest its centre, and more go wherever a cell is still
over 23 um from a group. The spare check holds every standard cell to
within 25 um of a group, of a spare flop and of a spare hold delay, and
every group to within 30 um of its nearest neighbour. No group overlaps a
macro, its halo or a partition.

=========  =====================================  ========  ===============  ===============
Level      In channel columns                     On grid,  Farthest cell    Largest spacing
                                                  to reach  from a group     between groups
=========  =====================================  ========  ===============  ===============
slice      12, in the logic channels of the two   13, 0     19.59 um         29.43 um
           SRAM pairs
scheduler  6                                      7, 1      18.36 um         23.74 um
top        37, of which 27 in the west strip      42, 0     20.83 um         29.43 um
           (x < 6.48 um) and 10 in the channel
           beside the scheduler
=========  =====================================  ========  ===============  ===============

The figures are those of run spare-01, as the spare check read them on
the routed layouts in signoff-08. As built, every standard cell of every
level lies in a 60 x 60 um window that holds at least four groups (five in
the scheduler), so the design case finds 8 hold delays, 8 flops and 48
gates wherever it falls. The top's share of 3.70% is above the plan's 2% or
so, because the groups follow the area over which the top's cells spread,
not the cells' area (design review S10).

The 2.1 top keeps the trunk's plan and its two register roots, but its
balance reads the global routes once, for each group's difference from the
placement's estimate, and pads on the corrected estimate. Its registers
then stand 29 to 34 ps after the slices at SS, not the 18 ps asked for,
because their branch was read 44.7 ps later on the routes than estimated
(run spare-01). Flat through both levels the insertion is 400 to 464 ps and
the skew 64 ps at SS (run flat-06).

The eight version cells and their partners stand in the register slave
south of the scheduler, with their lower-left corners within x = 203.8 to
226.0 um and y = 100.7 to 110.2 um of the die (run spare-01). The
integration notes give their places bit by bit.

Release 2.2 on the 2.1 floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 keeps the outlines, pins, macro places, grid and clock
structure of 2.1, every cell of the 2.1 top in its place and the partitions
of 2.1. Sign-off's frozen check finds the base layers and the placement of
the top unchanged (run status-01). The ECO wires 15 spare cells of groups
50 and 46, which stand in one column east of the register slave, 12.7 and
17.3 um from its data-phase registers and 29.4 um apart. The two groups
keep 21 unused cells, their hold delays, buffers and plain flops among them,
and the other 77 groups of the top are as in 2.1. Bits 0 and 1 of
``ID[7:0]`` now come from their partners, which stand where they stood.
Every change lies within x = 203.7 to 227.7 um and y = 49.9 to 105.4 um of
the die, on V1 to V6 and M2 to M6 (integration notes, section Metal-only
change of release 2.2).

Layers and power
----------------

Partitions route signals on M1 to M6 and the top on M1 to M7. Each partition
has M1 and M2 rails and M5 and M6 straps every 5.4 um, and its supply pins
are on M6. The scheduler's M5 straps are 1.8 um apart, because its register
files are narrow and their M4 supply bars would otherwise cross only one or
two straps (run route-09). The top reaches the partition pins through M7
straps every 12.5 um, which an M8 mesh of the same pitch joins to M9. The top
is fed on M9 through bundles of straps as wide as a 16 um patch on a 50 um
pitch, which stand for the chip's bump grid, with the ``VSS`` bundles half a
pitch from the ``VDD`` ones.

The specification's static IR-drop limit of 3% per rail is shared between the
levels, because their drops add. The top has 2.5% and each partition 0.5%,
which at the typical supply of 0.7 V is 17.5 mV and 3.5 mV. A 2% share at
the top was shown to fail with point feeds (R8), which is why the patches are
pad-sized.

=============  ================  ==================  =========================
Partition      SRAM power        Area (mm²)          SRAM power density
=============  ================  ==================  =========================
slice          4 x 4 = 16 mW     0.0167              0.96 W/mm²
scheduler      5 x 2 = 10 mW     0.0067              1.49 W/mm²
=============  ================  ==================  =========================

The macro powers are the specification's (4 mW per ``fakeram_256x128`` and
2 mW per two-port macro), 74 mW in all.

Sign-off measures power at TT in mode ``func``, with the activity of the
bench's workload on each level's final netlist and extracted parasitics.
The timer splits what its Liberty views give into internal, switching and
leakage power, the macros' typical-only views included, and sign-off adds
the specification's estimate for every macro to it. The same total also
splits by group, where the macros' group holds both their views' power and
the estimate. In release 2.1 (run signoff-08) the figures are these, in mW:

==================  =========  ==========  =========  ==========  =========
Level               Internal   Switching   Leakage    Macro est.  Total
==================  =========  ==========  =========  ==========  =========
slice               15.356     3.438       0.539      16.000      35.334
scheduler           27.329     2.029       0.664      10.000      40.022
top's own cells     8.568      8.049       0.007      -           16.623
==================  =========  ==========  =========  ==========  =========

==================  =========  ==========  =============  =========  =========
Level               Clock net  Sequential  Combinational  Macros     Total
==================  =========  ==========  =============  =========  =========
slice               2.022      5.133       2.276          25.903     35.334
scheduler           1.554      3.526       1.392          33.550     40.022
top's own cells     2.265      5.345       9.014          -          16.623
==================  =========  ==========  =============  =========  =========

The clock net group holds the clock buffers and gates with the nets they
drive, and the sequential group the flops' internal power. The top's
sign-off counts each partition with the power of its own run, so the block
draws 4 x 35.334 + 40.022 + 16.623 = 197.98 mW. The 21 SRAMs take 4 x
25.90 + 33.55 = 137.2 mW of it and the logic of every level the other 60.8
mW, of which the clock networks take 11.9 mW. Release 2.0 measured 35.40,
40.03 and 16.26 mW and 197.88 mW for the block (signoff-06). The macro
figures rest on typical-only views and the estimates, and the activity
comes from a run without cell delays, which leaves glitch power out, so
all of these figures are estimates.

Sign-off's static IR drop in signoff-08 is 0.303% on ``VDD`` and 0.298% on
``VSS`` in the slice, 0.459% and 0.472% in the scheduler and 1.944% and
1.336% in the top, so the worst rail of both levels added is 2.402%, the
scheduler's and the top's ``VDD`` (2.406% in 2.0, signoff-06).

The spare cells and version cells of release 2.1 have their pins on M1,
like every cell, and signal wires reach them from M2 through V1. A
metal-only change therefore touches V1 and the layers above it, M2 to M6 in
a partition and M2 to M7 at the top, and leaves the transistor layers, M1,
the grid and every cell, fill included, as they are. An unused spare cell
does not switch, because every input is tied and every output is open. The
15 cells that release 2.2 uses switch with the slave's logic, which the
top's power of 198.0 mW includes (signoff-10).

Clocking
--------

``fclk`` (1176 ps) is the only functional clock, and there is no asynchronous
domain. In mode ``shift`` the same pin carries ``sclk`` at 10 ns.

The clock pin is near the middle of the south edge. A scripted trunk on the
top's M7 takes it north to a split point near the scheduler, about 190 um
away. From there matched branches run to the five partition clock pins and to
the top's flop groups (crossbar column, pipeline flops, intake, register
slave and reset pipeline). The split is placed late, so that most of the
insertion is shared and on-chip variation acts only on the branches. Each
partition builds its own tree, and the top balances each branch against the
partition's insertion, read from the partition's timing view. The 26 SRAM
clock pins hang on the register trees of their partitions, balanced with the
flops, rather than on a tree of their own.

The specification's limits are 595 ps of insertion from the clock pin to any
flop or SRAM clock pin, and 100 ps of skew across the whole domain, measured
flat. The budget at the slow corner is as follows.

========================  ===========  ========
Part                      Insertion    Skew
========================  ===========  ========
top trunk and branches    250 ps       30 ps
partition tree            240 ps       45 ps
margin                    105 ps       25 ps
limit                     595 ps       100 ps
========================  ===========  ========

The partition tree's share was first 200 ps and 30 ps. The routed slice
takes about 225 ps below its pin and spreads its sinks over 30 to 45 ps. The
tree builder balances its tree to 9 ps with its own wire model, but routing
makes the long westward branches faster and the heavily loaded leaves slower
than it foresees, and the root's first net runs 100 um west from the pin on
the east edge. Five changes to the tree's script were tried (run route-10),
and none kept the slice inside the first share without costing hold, so the
share was raised and the margin lowered. The limits themselves are measured
flat and stay as they are.

With about 200 ps of the trunk shared (an estimate), a pair of flops in two
partitions differs by some 250 ps of clock path on each side. The 5% early and
late derates then cost about 2 x 0.05 x 250 = 25 ps on top of the skew, and
the descriptor, decision and beat paths between partitions are short. Hold on
these paths is the main clocking risk. The top has room for hold buffers and
the partitions at 56% have little, so the budgets below leave that work to
the top.

Clock gates (``fas_clock_gate``) are used only inside the partitions, on
register groups that load in fewer than half the cycles, and are enabled by
``scan_en`` in mode ``shift``. The crossbar output flops are never gated,
because an ungated leaf under the scripted trunk keeps the slice-to-crossbar
skew inside its budget (R9).

The routed trunk, the partitions' trees, the insertion at every corner and
the clock network's power are given in the clock distribution report.

Port budgets count from the mean clock arrival at the registers behind the
ports, not from the clock pin (R16). The integration notes publish that
latency for each corner, with its tolerance, as a requirement on neighbouring
clocks.

As built (run signoff-02), the trunk has two BUFx12f stages to the split,
and the branches were padded with eight BUFx2 cells in all, after which
every group's mean arrival, the partition's own insertion counted from its
timing view, lies within 14 ps of the others at SS and 11 ps at FF. Measured flat through
both levels (run flat-03), the insertion at SS is 357 to 429 ps and the flat
skew 72 ps (49 ps at FF); with the counters ECO of release 1.1 they are 357 to
431 ps and 74 ps (run flat-04). The slice's own tree takes 174 to 218 ps below its
pin, inside its share of 240 and 45 ps, and the top's part stays well
inside its share, so the whole meets the limits with 166 ps and 28 ps to
spare (164 ps and 26 ps in release 1.1).

Hold closure
------------

The design closes hold to 10 ps of slack, read flat through both levels with
every level's extracted SPEF, at SS and FF and in both modes. Sign-off only
asks for a slack of 0 at each level, so the 10 ps are kept for what the
analysis leaves out:

* Crosstalk is not analysed. On the short paths that decide hold, a
  neighbour switching the other way can bring the data edge a few picoseconds
  early.
* The SRAMs have typical views only. Their arcs carry a 10% derate, but the
  hold into their pins at FF is an estimate.
* A partition read alone, or through its timing view at the top, differs from
  the flat reading. A scan input into a slice read 1.5 ps worse flat than
  through the slice's view in the top's sign-off, and sign-off's extraction,
  which gives vias their resistance, reads hold about 2 ps worse than the
  flow's own, which flat timing uses.

Each level gets there in its own flow. The partitions repair hold to 16 ps on
their global routes, because routing takes some 5 ps of it back (run
route-10). Their scan inputs have a minimum delay of 0, not 30 ps, because a
chain that starts at a top port gets its bit with nothing in front, and the
partition pads these inputs itself. The top repairs to 10 ps in its flow, and
the last paths under 12 ps are closed by the hold ECO on the routed top
(``flow/fas_top/eco.tcl``). The ECO reads sign-off's parasitics of the routed
top, adds delay cells on the ends that miss 12 ps in mode ``func``, which also
times the scan paths into SI, moves only the new cells and routes only the
nets that they touch. The 2 ps over 10 cover the difference between the
partitions' views and the flat netlist. The same stage is the procedure for
later hold fixes.

The counters of release 1.1
----------------------------

Release 1.1 adds the plane frame counters to the routed 1.0 top as an ECO,
so the partitions, the outline, the pins and every 1.0 cell stay where they
are. The patched RTL is synthesized with the 1.0 script, and
``scripts/eco_cones.py`` compares its netlist with the routed one by
simulating both on random patterns at the registers, partitions and ports.
Only the 32 read data flops of the slave compute something new, and 272
registers are new: the eight pulse flops beside the plane pins, their eight
copies beside the slave and the 256 counter bits. The whole cones of these
registers are copied from the new netlist, down to registers, partitions and
ports, which gives 1,554 gates, and the 372 gates of the old read mux that
nothing reads any more are removed. Patterns decide only which registers
changed. They never stand for a proof that an inner net equals a routed one,
because a first version that reused such nets took one decode term of the
old read mux for a new one that differs from it in a case no pattern hit.

Placement follows the data flow. The pulse flops and their AND gates sit
beside the output flops of their plane at the east edge. The counters, with
the slave's copies of the pulses, go into a free box of about 19 um east of
the slave at half density, because the slave itself is too dense to take
them (a first try there overflowed routing). The new read mux stays beside
the counters it reads. Each pulse therefore crosses the die once, through
the buffers that repair gives it, 171 um on average (1,369 um for all eight),
and the counter bits never leave the box.

The eight pulse flops join the leaf that clocks their plane's output flops.
The other 264 new flops get seven leaf buffers of the top's own kind, 37 to
38 flops each, behind one branch buffer that hangs on the net above the
nearest leaf of the slave. Every 1.0 clock net therefore gains one pin at
most, and the latest clock sink of the top moves from 429.4 to 431.1 ps
(nominal SS, the layout's extraction). The new flops are scan flops, placed
in runs between two consecutive flops of the top's chains (never after the
reset synchronizer's first stage), which makes the top's segments 1,101 to
1,108 flops long.

The new nets are repaired on the placement's estimate to 30 ps of setup and
12 ps of hold, with every 1.0 cell and every 1.0 net that no new cell reads
held as it is. After routing, a second round pads any end under the 10 ps
closure margin on the extracted wires. The ECO adds 2,226 cells, 272 of them
flops and 320 repair and hold buffers, and 52.1 mm of wire on the new and
touched nets (run counters-01, and signoff-04 for the clean build).

Partition port budgets
----------------------

Every partition output is driven from a flop, and every partition input
reaches a flop through at most two gates. The budgets below hold in mode
``func`` against the mean clock arrival at the partition's registers.

==========  ==================================  =========  ==========
Partition   Ports                               Input max  Output max
==========  ==================================  =========  ==========
slice       ``host_*`` inputs                   600 ps
slice       ``host_ready``                                 600 ps
slice       ``beat_*``                                     700 ps
both        ``scan_in``, ``scan_out``           900 ps     900 ps
slice       every other port                    588 ps     588 ps
scheduler   every other port                    588 ps     588 ps
==========  ==================================  =========  ==========

Every input but ``scan_in`` has a minimum of 30 ps, ``scan_in`` one of 0 ps,
and every output a minimum of 0 ps. In mode
``shift`` every port has half the shift period, 5000 ps, with the scan ports
included.

The host budgets follow from the top's. The host's 530 ps at the die edge plus
70 ps of top wiring and input buffering makes 600 ps at the slice. The slice
keeps 1176 - 600 = 576 ps, less the 35 ps of setup uncertainty, for its two
gates and wire. ``host_ready`` works the same way in the other direction.

The beat outputs get the larger outside share because the crossbar has no
pipeline flop. A beat bit leaves ``u_slice0`` near the south edge and may have
to reach plane 7 at the north end of the east edge, about 150 um east and
300 um north, then pass the AND-OR into the plane flop. The slice's beat
outputs come straight from flops east of its SRAM row and need far less than
the 1176 - 700 = 476 ps that remain to them. The plane flops then have the
top's 590 ps budget to the pins, which they meet from a flop beside the pin.

On the descriptor, decision, credit, configuration and counter paths a flop
sits at both ends of every stretch of top wiring, so each side gets half the
period, 588 ps. The longest of these stretches, from ``u_slice0`` or
``u_slice3`` to the top's pipeline flop and on to the scheduler, is about
100 um.

The scan ports run straight from one partition's chain to the next in mode
``func`` too. ``scan_in`` reaches only a scan flop's SI, and ``scan_out`` comes
straight from the last flop of its chain, so each side needs only a wire.
With 900 ps outside, each partition keeps 1176 - 35 - 900 = 241 ps for that
wire, and the top has 900 + 900 - 1141 = 659 ps for the wire from one
partition's chain to the next. With 588 ps on each side the top had 35 ps for
hops of up to 160 um (run fas_top-02). With 900 ps the longest hop, from
``u_slice3`` to the scheduler, has 532 ps to spare (fas_top-06).

The input minimum of 30 ps was meant to cover the partition's own skew
between its port registers and their mean, so that a partition would need no
hold buffers on its inputs. The routed scheduler shows otherwise: about 140
of its input registers missed hold by up to 19 ps before repair, and the
buffers that repair put in are kept (run route-01). The
output minimum of 0 ps only asks that an output not change before the mean
clock arrival.

Reset
-----

``rst_n`` enters a two-flop synchronizer (``fas_sync``) at the top and is then
carried through the same number of pipeline flops to every partition and to
the top's own logic, so all of them leave reset in the same cycle. Flops have
no asynchronous reset, because no scan flop in the kit has one. The cycle
numbers are in the interface specification.

While the logic behind a port is in reset, the port takes no transfer.
``hostN_ready``, ``creditP_ready`` and ``ahb_hreadyout`` are low from the
cycle before the logic enters reset until it has left it. Every register of
the block returns to its reset value, counters and configuration included.

A reset of the block alone, while the hosts, adapters and management fabric
keep running, drops every packet and frame in progress. The host starts again
with a first beat. The scheduler starts with every limit, consumed count and
sequence number at zero, while the plane adapters still hold their counts and
the egress still expects the next number of its series. To bring them back in
line, ``planeP_restart`` stays high through reset and for a fixed number of
cycles after the host ports are ready. While it is high the adapter drops any
partly received frame, zeroes its counts, withdraws any return it holds and
tells the egress to expect sequence number 0 next. ``creditP_ready`` stays low
until the restart ends, so the first return after it is counted from zero at
both ends (R15).

Modes and scan
--------------

Mode ``func`` times ``fclk`` with ``scan_en`` at 0. Mode ``shift`` times
``sclk`` with ``scan_en`` at 1. Scan flops are swapped in after the floorplan
and stitched by location after a first placement, into four chains in each
partition and four at the top. At the top, chain *i* runs from ``scan_in[i]``
through chain *i* of ``u_slice0`` to ``u_slice3``, then of ``u_sched``, then
through the top's own registers to ``scan_out[i]``. No chain ends on the first
stage of a synchronizer.

The kit's scan flop (``SDFHx*``) has only an inverted output, so a bit is
inverted at every flop of a chain. Test patterns must allow for that.

=========  ==================================  =====================
Level      Flops in each of the four chains    Run
=========  ==================================  =====================
slice      1,873, 1,873, 1,873 and 1,872       partitions-04
scheduler  831, 830, 831 and 830               partitions-02
top own    1,036, 1,035, 1,035 and 1,035       fas_top-06
=========  ==================================  =====================

A whole chain through the block holds about 9,360 flops.

Status
------

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit d8831ec on. Its last two changes came from the
reports. The bench's booking check showed the scheduler charging
``RUN_PENALTY`` on a phase free before *u* + 12, which no frame can continue,
so such a frame started up to 3 cycles later than the interface rule. The
penalty now needs the phase free at *u* + 12 or later. Coverage then showed
that the booking floor's test for an excess above 3 could no longer fail
under the penalty, so the floor is now the excess less 3. From here on, a
change to the design is made as an ECO on the routed databases.

The outline that 56% partition utilization and the floorplan give is fixed
with the RTL:

==========  ==================  =============  ======================
Level       Width x height, um  Area, um²      Run
==========  ==================  =============  ======================
slice       185.598 x 90.180    16,737         route-08
scheduler   82.134 x 82.350     6,764          route-09
die         353.322 x 382.860   135,272        fas_top-08
==========  ==================  =============  ======================

Results
~~~~~~~

Every level is routed to GDS with no router or deck violation and timed
extracted at SS, TT and FF. One ``make signoff`` from a clean checkout built
every level, the top's hold ECO included, and ran the sign-off command on
each in both modes (run signoff-02). Release 1.1 signs off the top with the
counters ECO as ``fas_top-counters`` (run signoff-04); the partitions are
those of 1.0. Release 2.1 signs off the three levels with their spare cells
(run signoff-08), with the hold buffer share counted over an area that
includes the spares.

==========  ===========  ==========  ==========  =====  ================  ========
Level       Setup, SS    Hold, FF    Hold area   SLVT   IR drop, VDD/VSS  Verdict
==========  ===========  ==========  ==========  =====  ================  ========
slice       +0.058 ns    +0.013 ns   6.8%        1.6%   0.318/0.312%      PASS
scheduler   +0.035 ns    +0.015 ns   5.2%        3.7%   0.468/0.410%      PASS
top         +0.089 ns    +0.012 ns   4.1%        0%     1.947/1.586%      PASS
top, 1.1    +0.087 ns    +0.012 ns   3.9%        0%     1.947/1.587%      PASS
slice, 2.1  +0.056 ns    +0.013 ns   5.6%        2.0%   0.303/0.298%      PASS
sched, 2.1  +0.035 ns    +0.015 ns   5.8%        6.5%   0.459/0.472%      PASS
top, 2.1    +0.080 ns    +0.017 ns   7.8%        0%     1.944/1.336%      PASS
==========  ===========  ==========  ==========  =====  ================  ========

Flat through both levels with every partition's SPEF (run flat-03), setup
has +0.026 ns at SS, and hold +0.038 ns at SS and +0.0115 ns at FF in both
modes, which meets the closure margin of 10 ps. The insertion is 357 to
429 ps at SS and the flat skew 72 ps. Release 1.1 gives the same setup and
hold figures flat, with 357 to 431 ps and 74 ps (run flat-04). Release 2.1
has +0.024 ns of setup at SS, and +0.040 ns of hold at SS and +0.0133 ns at
FF, with an insertion of 400 to 464 ps and a flat skew of 64 ps at SS (run
flat-06). The SRAM arcs rest on typical-only
views with a 10% derate, so every figure through an SRAM is an estimate.

References
----------

* Pixel readout Markov occupancy model, section III (Modeling of the
  architecture).
* Pixel readout architectures (slides), Barrel optimal depth and Efficiencies.
