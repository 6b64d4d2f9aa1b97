sims-02: four-state reset, and assertions that wait for it
===========================================================

Reset simulation
----------------

``make reset-sim`` (``tools/sims.mk``) runs the RTL of each level in four
states from an all-X start. ``scripts/reset_sim.py`` writes the bench from
the level's port list: ``rst_n`` is low from time 0 across 12 rising edges
and then high for 64 cycles, past the end of the top's restart window, every
other input is held at 0 (``scan_en`` too), and each output is sampled at
every falling edge. After the run the script reads the last cycle in which
each output was unknown.

The cycle from which outputs must be known comes from the interface
specification. A partition registers ``rst_n`` once, so its logic is reset
at edge 2. At the top, ``rst_n`` is low at edge F = 1 and the logic is reset
at edge F + 6 = 7. A partition's payload, that is every output of a group
with its own valid (``beat_data`` with ``beat_valid``, ``dec0_seq`` with
``dec0_valid``), is checked only while that valid is not low. At the top
every output is checked, data and headers included, because plane outputs
are specified as zero while their valid is low.

==========  =================  =======  =======  ==========  ======
Level       Outputs            Control  Payload  Known from  Result
==========  =================  =======  =======  ==========  ======
fas_slice   17                 8        9        cycle 2     pass
fas_sched   35                 19       16       cycle 2     pass
fas_top     64                 24       40       cycle 7     pass
==========  =================  =======  =======  ==========  ======

At the top, the ready outputs and ``planeP_restart`` are known from cycle 6
(F + 5, as specified) and the plane outputs from cycle 7. In the scheduler,
``decN_slot``, ``decN_plane``, ``decN_seq`` and ``decN_start`` stay unknown
while ``decN_valid`` is low. The check takes those fields as payload,
defined only with their valid, and none of the top's outputs is unknown.

Assertions before reset
-----------------------

From the all-X start, the top run failed 160 assertions at edges 1 to 5,
before the reset pipeline had reached the partitions. The registered reset
was still unknown there, and ``disable iff`` on an unknown value does not
disable. Eleven assertions fired, those in the slice once for each slice::

    fas_sched           one_winner, win_decides
    fas_sched_credit    no_collision, return_in_time (each bank)
    fas_sched_issue     head_within_four, one_grant
    fas_sched_seq       no_collision
    fas_slice_context   one_context_scanned
    fas_slice_descriptor  ring_overflow
    fas_slice_egress    one_source_per_beat
    fas_slice_ingress   free_count_matches

In Verilator, from a random two-state start, ``one_context_scanned`` failed
at the first edge in 10 of 10 seeds.

Every module with assertions now has four flags that feed only its
assertions, and every ``disable iff`` also holds while ``checks_on`` is
low. The flags start at 0 in an ``initial`` block, and synthesis drops them
because nothing else reads them. ``reset_seen`` is set once the registered
reset has been high at two edges in a row, not counting the first edge, and
``checks_on`` follows it one edge later. Two simpler versions cleared the
four-state run but not the random starts of the top. With ``reset_seen``
alone, set at the first edge with reset high, 3 of 3 starts failed, from
edge 1 on, because ``disable iff`` reads the flag after that edge's update.
With ``checks_on`` one edge behind it, 10 of 40 starts still failed at edges
2 to 4 (``frame_length`` at the scheduler's inputs, ``decided_frame_size``
in the slice, ``a_decision_owed`` at the top). There a reset register's
power-up value had looked like a reset to one partition while its
neighbours still sent random data.

==========================================  ===========  ===========
Run                                         Before       After
==========================================  ===========  ===========
top, four states from X                     160 failed   0
slice and scheduler, four states from X     0            0
top, 40 random starts (simulator)           not run      0 failed
slice and scheduler, 20 random starts each  not run      0 failed
top, 10 random starts in Verilator          10 failed    0 failed
top-level bench, 12 runs                    12 pass      12 pass
==========================================  ===========  ===========

``contexts_in_range`` in the slice's context table is a check of a
parameter and keeps no ``disable iff``. Synthesis of the slice and the
scheduler gave netlists that are byte for byte the same as without the
flags, and it now warns that the flags have start values. The sign-off
design check passes at all three levels. The bench was run on the RTL
before and after the flags, with the scheduler's plane choice both before
and after its credit cap of 16 beats, and passed all 12 runs each time.

Check seen failing
------------------

In a scratch copy of ``rtl/``, the reset of ``frames_owed`` in
``fas_slice_descriptor.sv`` was deleted::

    make -f tools/sims.mk reset-sim-fas_slice RESET_SIM_RTL=.../rtl-noreset

    fas_slice: 8 control and 9 payload outputs, known from cycle 2, payload while its valid is not low
    outputs unknown after reset: stat_frame (cycle 76)
    fas_slice: reset simulation FAIL

The same copy passes at the top, because ``stat_frame`` reaches the top's
ports only through the ``FRAMES[N]`` counters, and the bench reads no register.

Not checked
-----------

Inputs are idle during and after the reset, so a reset in the middle of
traffic is left to the top-level bench's ``reset`` run. The management
registers are not read after reset. The ``bench`` target of the Makefile
reported failure although each of its 12 logs ends its own output with
``BENCH PASS`` and holds no assertion failure: the target reads the last
line of each log, and Verilator 5.046 closes every run with its own report
after ``$finish``.
