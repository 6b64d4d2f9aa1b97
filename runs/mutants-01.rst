mutants-01: survivors of the mutant check at the scheduler and the top
======================================================================

The sign-off's mutant check left five survivors in the scheduler's draw and
five in the top's. Each was read against the RTL and the interface
specification. Three now fail a run of the bench, and the other seven stay
listed with their reason below. Two of those were put to the equivalence
checker and were not decided. The RTL is unchanged. The bench and the
register file models changed, and the mutant numbers of both draws stayed
as they were.

Cause and fix
-------------

Before any change we built the bench with the sign-off's ``mutated.v`` into
``build/scratch-mutants/trace`` with a scratch line that prints a digest of
every top output each cycle, and compared each survivor's twelve runs with
the unmutated ones. Only scheduler 109 changed an output in any run
(``workload``, ``lengths``, ``contexts`` and ``timeout``), and the bench
accepted the changed order of frames. Every other survivor left every top
output as it was, so a new check had to reach a case that the runs did not
reach, or the mutant had no effect at the top.

Scheduler 7 inverts the write clock of one credit register file. The
scheduler never reads a word at the edge at which it writes it, so a write
half a cycle early changes no data. Both register file models
(``rtl/macros/fakeregfile_*.v``) now check that ``wclk`` and ``rclk`` rise at
the same edges: at every falling edge of ``rclk`` the times of the last
rising edges of both pins must agree. The check has no race with the edge it
compares, because it looks at edges half a cycle old.

Scheduler 109 forces the descriptor queue's ready low for a cycle after
every transfer, so a slice fills the queue more slowly. Decisions drain it
at one in three cycles at most, which the slowed slice still outpaces, so
only the order and planes of some frames changed, within what the bench
allows. The ``timeout`` run now ends with a burst: twelve 4-beat frames of slice 1 for
destinations without credit, opened at a timeout of 1023 and closed
together by a timeout of 0. The head is refused again and again and waits in
the retry register, so the scheduler takes 8 descriptors into the queue and
holds one more at the head, and ``BACKLOG`` must then read 3 for slice 1.
Under the mutant the scheduler takes only 5, and ``BACKLOG`` reads 7. The
frames get their credit afterwards and drain, so the run's final counts
still hold.

Top 102 lets the first beat of a packet killed at its placement (two beats,
``len`` 3 or more) be written. The beat goes nowhere that is read, but it
moves the slice's "half after the last beat", so the next frame opens in the
other buffer half and a booking that depends on the half changes. The
``lengths`` run now repeats its four plane 2 streams, whose halves are known
because each frame opens on empty write queues, with such a dropped packet
right before every second packet. The design writes no beat of it and the
halves stay as the bench predicts them, while the mutant fails a booking. The
streams were first added before the continuation rows and then moved after
them, because the earlier place changed the state that the continuations
start from, and scheduler 20, which one of those rows had caught, survived.

Results
-------

=============  ================================================  =================================================
Survivor       Change                                            Result
=============  ================================================  =================================================
Scheduler 4    ``dec_plane`` and the other ``dec0`` fields       listed (see below)
               loaded from slice 2's descriptor
Scheduler 7    credit SRAM 2 write clock inverted                caught by ``one_clock`` in
                                                                 ``fakeregfile_128x64``, run ``credit_early``
Scheduler 10   reset value of ``run_odd`` of slice 1, phase 1    listed; the equivalence checker gave no answer
Scheduler 11   queue 2's ready not cleared by reset              listed
Scheduler 109  queue 1's ready low after every transfer          caught by run ``timeout`` (queue burst)
Top 29         reset value of slice 2's ``spill_candidate``,     listed; the equivalence checker gave no answer
               phase 1
Top 99         ingress ``target_valid`` without the placement    listed
Top 102        ingress ``target_valid`` with ``result_valid``    caught by run ``lengths`` (dropped packets)
               forced
Top 106        descriptor ring's second write every cycle        listed
Top 109        queue 1's arrival register not cleared by reset   listed
=============  ================================================  =================================================

The mutant check before and after, from ``mutants.csv`` of
``build/signoff/LEVEL/mutants`` and of ``build/scratch-mutants/sched`` and
``top``, the runs of ``signoff run signoff/LEVEL.toml --only mutants -j 4``:

=========  ========  ====================  ====================
Level      Draw      Before                After
=========  ========  ====================  ====================
fas_sched  all       26 of 30              27 of 30
fas_sched  control   19 of 20              20 of 20
fas_top    all       29 of 30              29 of 30
fas_top    control   16 of 20              17 of 20
=========  ========  ====================  ====================

The failing lines::

    [2000] %Error: fakeregfile_128x64.v:56: Assertion failed in fas_tb.dut.u_sched.g_bank[2].u_bank.u_sram.u_macro.one_clock: fakeregfile_128x64: wclk last rose at 0, rclk at 1176
    queue burst: BACKLOG 00000700 with 12 frames of slice 1 refused at the head
    cycle 2826: queue burst: BACKLOG reads 00000700, expected 00000300: the scheduler took fewer than 9 of slice 1's descriptors
    cycle 8305: booking: frame of 12 beats from port 1 started on plane 2 in cycle 7830; decided in cycles 7794 to 7795 it starts in one of 7829 7829

Each is repeated by the sign-off's own command for that mutant
(``mutants/runs/NUMBER.log.cmd``, with ``+signoff_mutant=NUMBER``), which is
where the bad input of these checks lies: the checks were seen to fail on
those mutants and to pass on the design.

Survivors that stay
-------------------

Scheduler 4 loads slice 2's slot, plane, sequence number and start into the
``dec0`` fields whenever slice 2's descriptor is in c4, while ``dec0_valid``
stays low. The design itself changes those fields with the valid low, at a
refusal, and the slice's egress registers them but reads them only with the
decision's valid. No top output changes, and the bench sees only the top.
At the scheduler's pins the fields do differ, so no proof at that level can
hold.

Scheduler 11 sets queue 2's ready in reset and in cycle 0. The top's pipeline
flop clears the slice's copy while the logic is in reset, so the slice sees
ready one cycle early, in cycle 1, when it cannot have closed a frame. At the
scheduler's pins ready is high in cycle 0, where the interface specification
allows it from cycle 1, so again there is nothing to prove at that level.

Top 109 lets queue 1's arrival register take a transfer in reset. The top's
pipeline flop on the descriptor path is cleared one edge after the
scheduler's reset register is set, so a transfer can arrive in the first
reset cycle only. It sits in the arrival register in the second reset cycle,
is written into a store whose count is held at zero, and is gone at the next
edge, because the reset lasts at least two cycles. The issue stage is held
in reset meanwhile. At the scheduler's own pins the handshake allows
transfers for up to four cycles after ready falls, so the mutant is
equivalent only with the top around it.

Top 99 writes both beats of a packet killed at its placement. They go to the
words of the free slot's first two beats, or of the next two beats of the
frame that the packet was appended to. A frame that later takes that slot or
position writes those words again before any read, and the two beats move
the half after the last beat twice, back to where it was. The top
outputs matched the design in all runs, in the new dropped-packet streams,
and in a scratch run of 480 packets on four ports in which a third were
dropped two-beat packets, back to back. A proof would have to follow the
frame buffer's contents; with the buffer as a black box the writes at its
pins differ.

Top 106 writes the ring entry after the write pointer every cycle. That entry
holds a waiting frame only when 31 or more of the slice's 32 frames wait in
the ring. The scheduler's ready to a slice is low only while it holds three
or more of that slice's descriptors, whose frames keep their slots, and while
it is high the ring sends one a cycle, so the ring cannot come so close to
full at the top. The slice's own draw, where ``desc_ready`` is free, is
caught in full.

Scheduler 10 and top 29 are reset values that are overwritten before they
are read. ``run_odd`` costs a penalty only for a phase free at *u* + 12 or
later, which no phase is before its first booking after reset, and that
booking sets ``run_odd`` from the frame alone, because a phase that was
never booked cannot be continued. ``spill_candidate`` matters only when
phase 1 records a pair, and the first phase 1 read after reset, in cycle 3,
has no pair, because a frame starts at least ``MIN_START`` cycles after its
decision.

Proofs
------

``make -f tools/mutant_proof.mk proof-sched10`` and ``proof-top29`` write a
mutated copy of the unit's RTL into ``build/scratch-mutants/proof-NAME``
(``tools/mutant_proof.py``), make both references with synthesis, lower the
mutant's to gate cells, and run the equivalence checker after a reset of 4
cycles. Top 29 is compared in a wrapper that gives the egress the slice's
cycle count and maps a ``dec_start`` outside ``MIN_START`` to
``MIN_START + HORIZON - 1`` onto that range, because the checker takes no
input rule other than held constants. The wrapper is the same on both sides.

=============  ===============================  ======  ==============================
Mutant         Registers without reset          Budget  Result
=============  ===============================  ======  ==============================
Scheduler 10   as the checker's default         600 s   no answer (exit 2) at 560 s
Scheduler 10   powering up alike on both sides  900 s   no answer (exit 2) at 840 s
Top 29         as the checker's default         900 s   no answer (exit 2) at 788 s
Top 29         powering up alike on both sides  900 s   no answer (exit 2) at 837 s
=============  ===============================  ======  ==============================

In every run the checker named the mutated register as the one point that
differs, and found no run of inputs in which the outputs part. Its verdict
lines and options are kept in ``tools/mutant_proof.rst``.

Neither mutant is proved, so both stay listed. Both proofs need an
invariant that ties the mutated register to others (``run_odd`` differs only
while its phase has never been booked, ``spill_candidate`` only before the
first phase 1 read), and the checker found no relation between the
registers within its budget. We did not turn to the open formal tools,
because the input rules were expressible here and the checker's failure was
one of search.

Bench and coverage
------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage -j 4``
into ``build/scratch-mutants/LEVEL-bench`` passed at every level, with all
twelve runs passing and coverage as before:

=========  =====  ====================  ==================
Level      Runs   Lines                 Branches
=========  =====  ====================  ==================
fas_slice  12/12  505 of 505 (100 %)    237 of 237 (100 %)
fas_sched  12/12  338 of 338 (100 %)    117 of 117 (100 %)
fas_top    12/12  1060 of 1060 (100 %)  436 of 436 (100 %)
=========  =====  ====================  ==================

The ``timeout`` run grows from 2,789 to 3,026 cycles and ``lengths`` from
12,314 to 14,871 (``FIGURE cycles``). The longest run, ``lengths``, took 1.4 s
in Verilator.

Unchecked
---------

The register file check was seen to fail only in Verilator, which the
sign-off uses; the gate-level runs and the simulator's reset runs read the
same models and were not repeated. No new bad input was added under
``tests/cases``: the failing inputs are the sign-off's mutants, and the
commands above repeat them.

Text for the design review
--------------------------

This replaces the section "Mutants that survive".

.. code-block:: rst

   Mutants that survive
   --------------------

   The mutant check draws 30 mutants and 20 more in control logic at each
   level. The slice's bench catches all of them. The scheduler's catches 27
   of 30 and 20 of 20, and the top's 29 of 30 and 17 of 20 (run mutants-01).
   Scheduler 7 (the credit SRAM's write clock inverted), scheduler 109 (the
   descriptor queue's ready limit) and top 102 (the first beat of a killed
   packet written) are caught since that run, by the register files' clock
   check, the queue burst of the ``timeout`` run and the dropped packets of
   the ``lengths`` run. The survivors below change no output of the top under
   legal input, for the reason given with each. These reasons come from
   reading the RTL and from comparing every top output of every run with and
   without the mutant. The equivalence checker gave no answer for the two
   reset values within 15 minutes, and the check's own proof none within its
   minute, so none of them is proved.

   * Scheduler 4: the ``dec0`` slot, plane, sequence number and start loaded
     from slice 2's descriptor in c4, while ``dec0_valid`` stays low. The
     slice reads these fields only with the valid.
   * Scheduler 10: the reset value of ``run_odd`` for slice 1, phase 1. A
     phase costs ``RUN_PENALTY`` only when it is free at *u* + 12 or later,
     which no phase is before its first booking after a reset, and that
     booking sets ``run_odd`` from the frame alone.
   * Scheduler 11 and top 109: queue 2's ready and queue 1's arrival register
     not cleared by reset. The top's pipeline flops keep the slice's ready low
     through the reset, and the scheduler's descriptor valid too, apart from
     one transfer in the first reset cycle, which the second clears. The
     slice sees ready one cycle early, in cycle 1, when it has no closed
     frame to send.
   * Top 29: the reset value of slice 2's ``spill_candidate`` for phase 1. It
     is loaded again at the first phase 1 read after reset, in cycle 3, which
     has no pair to record.
   * Top 99: both beats of a packet killed at its placement written. They
     land on buffer words that a later frame writes again before any read,
     and they leave the half after the last beat as it was.
   * Top 106: the descriptor ring's second entry written every cycle. It
     holds a waiting frame only when 31 of the slice's 32 frames wait in the
     ring, and the scheduler's ready to the slice is low only while it holds
     three or more of them.
