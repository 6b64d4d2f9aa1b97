Protocol models
===============

The scheduler gives every frame a sequence number for its destination and
spends credit that the plane adapters grant. The egress at the far end puts
each destination's frames back in order from those numbers, and an adapter
has room only for the beats it granted. Both have to hold in every
interleaving of descriptors, decisions, credit returns and resets, so we
checked the protocol in two Murphi models before the scheduler's RTL was
written. We also keep a cycle model in Python, which the bench can use as its
reference.

The two Murphi models are run by ``make model`` (rumur, with the verifier
compiled by ``cc -O2 -mcx16`` and run on 4 threads). It is not part of CI.
The Python model's tests run with ``make model-test``, which CI runs.

Message model
-------------

``model/fas_messages.m`` treats the slices, the scheduler, its credit tables,
the plane adapters and the egress as processes that exchange messages, with
no notion of time. Every channel is a FIFO.

=================  ====================  ====================  ==============================================
Message            From                  To                    Contents
=================  ====================  ====================  ==============================================
descriptor         slice                 scheduler             slot, destination, beats
decision           scheduler             slice                 slot, plane, sequence number
debit              scheduler's choice    scheduler's tables    destination, plane, beats, next sequence number
credit return      adapter               scheduler's intake    destination, absolute limit
first beat         slice                 adapter               header: destination, sequence number, beats
last beat          slice                 adapter
frame              adapter               egress                header
restart            FAS                   adapter, then egress
=================  ====================  ====================  ==============================================

The debit stands for the write-back of the consumed count and the sequence
number. The scheduler decides for a destination only while no debit for it is
still unwritten, which is what the pipeline's hazard rule gives, and a
decision must find credit in the tables. A credit return is written by the
tables in the order in which its plane sent it.

A reset of the FAS alone can happen in any state. It clears the slices, the
scheduler's tables and every message inside the FAS, including returns in the
intake and decisions on their way to a slice, and puts a restart on every
plane behind the beats already sent. The adapter drops a frame it has partly
received, zeroes its counts, withdraws a return it holds and passes the
restart to the egress. A credit port reopens only once its adapter has taken
the restart, which is what ``RESTART_CYCLES`` must be long enough for.

A message that its receiver does not expect in its present state is an error:
a decision for a slot that is not waiting, a first beat inside a frame, a last
beat outside one, a credit return that moves a limit backwards, and a
sequence number that the egress has already delivered or holds.

=====================================  =====================================================================
Check                                  Rule
=====================================  =====================================================================
credit never overdrawn                 for every destination and plane, beats received plus beats decided and
                                       not yet received never exceed the limit the adapter granted, in every
                                       state and at every decision and first beat
order                                  the egress delivers each destination's sequence numbers in order,
                                       without a duplicate, and never delivers a frame of the previous reset
no gap                                 once everything has drained, the egress holds no frame
no deadlock                            every state has an enabled rule unless everything is idle and drained
=====================================  =====================================================================

The size is two slices with two slots each, two planes and one destination,
with frames of 1 or 2 beats, an adapter window of 2 beats, three frames and
one reset. Requests collide at this size. Two slices send to the same
destination over two planes, so the egress must reorder, and a second decision
can meet an unwritten debit of the first. Sequence numbers of different destinations meet
only in SRAM words, which the pipeline model covers.

Pipeline model
--------------

``model/fas_pipeline.m`` follows the scheduler edge by edge, one rule firing
per clock edge, with the stages of the interface specification (FAS
interfaces, section Scheduler):

=====  ====================================================================
Stage  Contents in the model
=====  ====================================================================
c3     the issued head, its read address at the SRAM pins
c4     the words read, the eligibility of each plane and the choice (cycle *u*)
c5     the write-back at the SRAM pins: sequence number and consumed count
c6     the write lands at this edge
=====  ====================================================================

It has all the scheduler's tables: the sequence numbers, four to a word in the
RTL, the credit words with a limit and a consumed count for two destinations
on two planes, and a valid bit per word. An unwritten word reads as zero, its
fields hold no value in the model, and its first write uses the full mask, so
the fields it does not write become zero. A credit return writes only the
limit and a debit only the consumed count.

The model has only these stalls, which the interface specification states or
which follow from it:

* A head waits while a decision to its own destination is in c3 or c4, and
  while a decision in c4 shares either of its words, since that decision's
  write lands at the edge at which the head's read would be sampled. Heads to
  other destinations on one word can therefore issue in consecutive cycles,
  as in the example of four slices sending to destinations 8 to 11.
* A slice is passed over while its own attempt is in c3 or c4, because the
  outcome of an attempt is registered at the end of c4. A refused head is
  tried again three cycles after its last try.
* Heads are taken in the order in which they reached the head, and in round
  robin among those that reached it together.
* A credit SRAM's write port takes one return a cycle, the one that has
  waited longest, then the lower plane. It merges the return with a debit to
  the same word, and holds it while a debit to another word or a read of its
  own word is at the pins.
* A return that has waited 4 cycles holds heads on its credit word, and takes
  its SRAM's two planes out of the choice until it is written.

The choice itself is left free. Any eligible plane can win, so every score,
weight and tie is covered.

=================================  ==================================================================
Check                              Rule
=================================  ==================================================================
one edge                           no SRAM word is read and written at the same edge
data                               the sequence number, consumed count and limit that a decision reads
                                   equal the reference: every earlier decision's debit and sequence
                                   update, and every return written before the read
unwritten field                    no read returns a field that was never written
credit never overdrawn             no decision spends beats that the adapter has not granted
no return lost                     with no return queued for a destination and plane, the table's credit
                                   equals the adapter's
return bound                       every return is written within 16 cycles of reaching the head
issue bound                        every head is issued within 3 cycles of reaching the head (6 at size 2)
=================================  ==================================================================

The clock rule can fire in every state, so a deadlock would show as a head or
a return that waits without end. The two bounds check that. Rumur's own
liveness check was tried at size 1 and ran at about 170 states a second after
the search, far too slow for 2.5 million states.

The model runs at two sizes, set by the constant ``SIZE``:

=====  ======  ======  ========================  =======  =======  ===========================
Size   Slices  Planes  Destinations              Frames   Returns  Start
=====  ======  ======  ========================  =======  =======  ===========================
1      2       2       0 and 1 on one word, one  3        3        reset, every word unwritten
                       on words of its own
2      3       1       0 and 1 on one word,      4        2        every window granted and
                       three on words of their                     written
                       own
=====  ======  ======  ========================  =======  =======  ===========================

Size 1 has both planes on one credit SRAM, so two returns compete for its
write port. Size 2 exists because only three slices can put a debit to
another word at the write port in every cycle, which is what a return's
bound has to survive. Frames have 1 or 2 beats at size 1 and 1 beat at size
2, credits count modulo 3, the adapter's window is 2 beats and sequence
numbers count modulo 2. From reset an adapter sends a return only when it
raises the limit, and with the windows granted it may repeat a limit.

Results
-------

On 4 threads, the times being those of a quiet machine and of one shared
with other jobs:

==================  =========  ===========  ============  ===========
Model               States     Rules fired  Time          Result
==================  =========  ===========  ============  ===========
messages            2,965,318  13,857,951   29 to 32 s    no error
pipeline, size 1    2,406,198  19,050,800   79 to 102 s   no error
pipeline, size 2    3,580,558  13,770,293   61 to 81 s    no error
==================  =========  ===========  ============  ===========

``make model`` took 4 minutes in all on the shared machine. Each model stays
well under the five minutes at which it would have to be cut down.

The largest waits that exist in the models, found by lowering a bound until
it fails, are a return written 5 cycles after it reached the head of its
queue (both sizes, against 16 in the interface specification), and a head
issued 3 cycles after it reached the head at size 1 and 6 at size 2.

Every check was seen to fail on a fault planted in a copy of the model:

=====================================================  =========  ========================================  =====
Planted fault                                          Model      Check that stopped it                     Steps
=====================================================  =========  ========================================  =====
hazard compares destinations, not words                pipeline   sequence word read and written at one     7
                                                                  edge
decision in c4 on the same word ignored                pipeline   sequence word read and written at one     6
                                                                  edge
decision in c3 to the same destination ignored         pipeline   stale sequence number                     5
same, with the sequence check off                      pipeline   stale consumed count                      6
debit writes the limit it read as well                 pipeline   stale limit                               11
first sequence write chosen at the read                pipeline   stale sequence number                     9
return ignores a read of its word                      pipeline   credit word read and written at one edge  5
first credit write keeps the mask                      pipeline   unwritten field (credit)                  5
first sequence write keeps the mask                    pipeline   unwritten field (sequence)                8
eligibility asks for 1 beat of credit, not ``beats``   pipeline   credit overdrawn                          9
return dropped after one cycle of waiting              pipeline   no return lost                            6
no aging (size 2, three slices on other words)         pipeline   return bound                              15
return bound set to 4                                  pipeline   return bound                              8
issue bound set to 2 at size 1                         pipeline   issue bound                               8
scheduler decides with a debit unwritten               messages   credit overdrawn at the decision          6
intake writes its returns out of order                 messages   limit moved backwards                     19
adapter keeps its held return across a restart         messages   limit moved backwards                     16
adapter keeps its received count across a restart      messages   credit overdrawn (invariant)              16
credit port stays open through the restart             messages   credit overdrawn at the decision          5
restart sent on plane 0 only                           messages   credit overdrawn at the decision          8
adapter keeps a partly received frame                  messages   first beat inside a frame                 16
reset leaves a frame being sent                        messages   last beat outside a frame                 11
reset leaves decisions on their way                    messages   decision for a slot that is not waiting   8
sequence number not written back                       messages   sequence number delivered twice           21
egress starts again at the first plane's restart       messages   frame of the previous reset delivered     18
egress keeps frames held behind a gap                  messages   frame held once drained                   25
adapter grants nothing until it has received a beat    messages   deadlock                                  8
=====================================================  =========  ========================================  =====

Steps count rule firings in the counterexample, and the shortest one can vary
by a step or two between runs, since the verifier searches on 4 threads. Two
planted faults did not fail, for good reasons. Choosing the full mask of a
debit at the read instead of at the write could lose a return written in
between, but a frame cannot get credit before a return has written its word,
so a debit never finds its credit word unwritten. Taking away the hold of
heads on an aged return's word, which the interface specification states,
changes no check either. With the SRAM's planes out of the choice, reads
alone keep a return off for at most one more cycle.

What the models found
---------------------

The hazard has to compare SRAM words, not destinations. With destinations 0
and 1, which share a sequence word, a frame to destination 1 issued two
cycles after one to destination 0 is read at the edge at which the first
frame's sequence number is written. A head to another destination on the same
word may issue one cycle after the first, though, because its read comes
before that write and the mask keeps the fields apart.

The first write to an unwritten word must be recognized as it lands, not at
the read. Frames to destinations 0 and 1 that issue in consecutive cycles
both read their sequence word as unwritten. If each chose the full mask at
its read, the second write would put the first destination's sequence number
back to 0, and its next frame would repeat a number.

An attempt that ends in a refusal counts as in flight, because the arbiter
cannot know the outcome in time. This also means that a refused head is read
at most once every three cycles, so it never keeps the return that it waits
for off its word.

Without aging, a return can wait without end. At size 2, three slices deciding
frames to three other words keep a debit at the write port in every cycle.
Taking the SRAM's planes out of the choice once the return has waited 4
cycles, and holding heads on its word, gets it written in the next cycles.

The egress must not start counting from 0 at the first restart it sees. A
frame sent before the reset can still be on its way from another plane's
adapter, and it would then be delivered as the new frame 0. The egress takes a
plane's restart in order with that plane's frames, takes no further frame from
a plane whose restart it has seen until every plane's restart has arrived,
and then expects 0 for every destination and drops the frames it holds. Those
frames wait behind a sequence number that the reset destroyed, so they can
never be delivered in order.

The other restart rules in the interface specification are all needed. The
adapter must withdraw a return it holds, zero its received counts and drop a
partial frame, and the credit port must stay closed until the adapter has
taken the restart. Each omission gives an overdrawn credit or a broken frame
in a few steps.

Choices made in the models
--------------------------

Where the interface specification leaves the design open, the models take
the following choices. The RTL must make the same ones, or the models must be
changed with it.

* A slice whose attempt is in c3 or c4 is not arbitrated.
* One return a cycle per credit SRAM, the one that has waited longest, then
  the lower plane. Two returns on one word are not merged.
* An aged return takes its SRAM's planes out of every choice until it is
  written, not only out of the next one, and heads on its word wait.
* The valid bit and the full mask are decided at the write, not at the read.
* The egress behaves as described above at a restart.
* A head that waits for a hazard or for the refusal hold does not hold back a
  younger head. Read the other way, with the rule that heads are taken in the
  order in which they reached the head, a held head on the protected head's
  sequence word would keep it waiting for ever. The reference model
  deadlocked that way before this choice was made.

What the models leave out
-------------------------

The message model has no time, and so no booking. One frame at a time on a
plane stands for the booking, and the restart interval stands for
``RESTART_CYCLES``. It has one destination.

The pipeline model has no booking, horizon, weights or scores, since any
eligible plane may win. It leaves out the refusal hold after 8 refusals,
which only removes interleavings. Its SRAM words hold the fields of the
destinations in the model, not the unused ones of the real words. It starts
from reset at size 1, which is also the state after a reset of the FAS alone,
and has no reset rule.

The Python model covers the booking, the score, the refusal hold and all
four slices and eight planes, on directed cases and on the workload. For
release 2.3 and later its hold goes in turn and keeps the holder's planes
that are booked to the horizon, as the interface specification gives it.
From release 2.4 a head refused 8 times also keeps other slices' heads for its
destination waiting until it is decided, unless they have been refused 8
times as well. This lasts after the head gives up the hold, so the credit
returned for its destination builds up for it and short frames from another
slice can no longer take every return.

Reference model
---------------

``model/fas_model.py`` (Python 3.11, standard library only) follows the
interface specification cycle by cycle. ``FasModel.step`` takes one host beat
per port and one credit return per plane for the cycle, and returns which of
them were taken. The model collects the frames it sends, each with its slice,
plane, first-beat cycle at the slice's beat pins, sequence number, packets,
payload and header, and the decisions with their ``dec_start``. From the
command line it reads a stimulus file with one event per line:

.. code-block:: text

   0 credit plane=4 dest=5 limit=100
   2 packet port=1 dest=5 beats=4
   2 packet port=2 dest=6 beats=3 len=2

``python3 model/fas_model.py FILE`` sends each packet's beats back to back
from the given cycle, as the ports take them, lets every frame time out and
prints one line per frame.

The model asserts the interface's guarantees as it runs: ``dec_start`` from
``MIN_START`` to ``MIN_START + HORIZON - 1``, the two beats of every read
pair in opposite halves, no credit SRAM word read and written at one edge, no
two words written on one credit SRAM in a cycle, and every queued return
written within 8 cycles. Where the interface specification leaves a choice,
the model takes these:

* A closed frame's descriptor leaves the slice one cycle after the close, one
  a cycle.
* A new frame starts in the half after the last beat written, which keeps the
  write queues even, so the write queues themselves are not modelled.
* A timed-out frame closes in the first cycle after its time has passed. The
  RTL may close it up to ``CONTEXTS + 4`` cycles later.
* A credit return taken at the top's port can be written to its SRAM two
  cycles later.
* The crossbar's delay from the slice's beat pins to the plane port is not
  added, so first-beat cycles are those at the slice.

``model/test_model.py`` checks the model on directed cases:

=====================  ======================================================================
Area                   Cases
=====================  ======================================================================
header                 every field, four packets, bits 63:49 zero
framing                append that just fits and just misses, close at 16 beats, timeout,
                       timeout 0 never splits a packet, eviction at ``OPEN_LIMIT``, every
                       kind of bad packet, a one-beat packet, a dropped packet restarting
                       the timeout, stray beats, payload order
decision               latency of 7 cycles, sequence numbers per destination, refusal until
                       credit arrives, ties and weights, credit against delay, one slice
                       backlogged with 16-beat frames, 5-beat frames keeping read pairs in
                       opposite halves
hazards                the interface's example of destinations 8 to 11 from four slices
                       (last decision at c0 + 12), one destination from four slices (three
                       cycles apart), other words once a cycle, a slice waiting for its
                       own outcome
credit                 refusal hold, returns under a stream of debits, an aged return
                       under a debit in every cycle, credit port ready, one plane with
                       credit for four slices' destinations, shared with the hold of
                       release 2.3 and not without it, a 16-beat head refused for
                       credit while another plane is booked to the horizon, decided
                       with the rule of release 2.4 and not without it
throughput             see below
command line           a stimulus file
=====================  ======================================================================

Two cases carry the throughput argument. With four ports at 0.919 beat a cycle
of 4-beat packets to random destinations, the ports take 3.676 beats a cycle
over 6,000 cycles, every closed frame is decided, nothing is refused and no
plane gets beats in consecutive cycles. While every slice has descriptors
waiting, the scheduler makes one decision a cycle. The tests take about 2
seconds. Each test was seen to fail on at least one of 25 faults planted in a
copy of the model. The one planted fault that no test caught is the hold of
heads on an aged return's word, for the reason given above.

The reference model found one more thing. The score adds credit, up to 255
beats, to a delay of at most 63 cycles, so once a destination's credit differs
between planes by more than the delays do, the choice balances credit and
leaves gaps on the planes. With a limit of 255 given once for every
destination and plane and four ports of back-to-back 5-beat packets at 0.919
beat a cycle, ``dec_start`` averages 57 cycles, the model counts 1,223
refusals in 6,000 cycles, every one with credit on all eight planes, and the
ports take 3.634 beats a cycle, below the 3.67 required. With the credit term
limited to 16 beats in the score, the same run takes 3.676 beats a cycle with
no refusal. The 4-beat workload is not affected, because 4-beat frames never
break a run.

Counterexamples and bench runs
------------------------------

Each counterexample above is a case the bench should drive into the RTL:

=======================================================  ======================
Case                                                     Bench run
=======================================================  ======================
two destinations on one sequence word, issued one and    ``test=collisions``
two cycles apart, both reading it unwritten
four slices to one destination, and to destinations 8    ``test=collisions``
to 11 in one cycle
return to a word that a refused head keeps reading       ``test=starve``
return under debits to other words on its SRAM           ``test=two_planes``
returns from the first cycle after reset                 ``test=credit_early``
reset in mid-traffic with frames still on the planes,    ``test=reset``
and a frame held behind a gap at the egress
5-beat packets at full rate with a limit of 255 given    ``test=lengths``
once for every destination and plane
=======================================================  ======================
