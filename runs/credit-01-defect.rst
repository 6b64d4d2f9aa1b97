credit-01: a head refused for credit loses its protection in 2.3
================================================================

Release 2.3 shares a plane booked to its horizon among the slices that want
it (design review R36), but the same change ended the protection of a head
that waits for credit. Release 2.4 mends it as a patch after the 2.3 ones
(``eco/credit/credit.patch``, behind ``version.patch`` for 0x04). The bench
case below was run with the 2.4 bench on the 2.3 RTL, where it fails, and on
the 2.4 RTL, where it passes, under Verilator at 1.176 ns, default seed, and
then again inside sign-off's bench of ``fas_sched-credit`` and
``fas_top-credit`` (signoff-14), with the same figures.

Cause
-----

In 2.3 other slices' heads for a refused head's destination waited only
while that head held the hold, and a holder gives the hold up after 128
cycles when another head has 8 refusals. Heads refused at another plane's
horizon always have, so the head waiting for credit lost the hold after 128
cycles, and another slice's 4-beat frames to its destination took every
return. At 4 beats every 48 cycles a hold of 128 cycles sees 12 beats at
most, so a 16-beat head never found its 16.

Now every head with 8 refusals keeps other slices' heads for its destination
waiting until it is decided, unless they have 8 refusals too, whether or not
it holds (the ``guarded`` term in ``fas_sched_issue``). The hold still goes
in turn, gives up after 128 cycles and keeps the planes booked to the
horizon. No flop is added: synthesis reports 15,941 cells and 3,601.2 um2
in the scheduler, against 15,856 cells and 3,585.1 um2 for 2.3 in the build
of signoff-13, with 3,354 registers in both.

Test
----

``test=starve`` goes on, after its sharing cases, with the report's input
twice from a reset, on planes 1 and 5 and on planes 6 and 2. ``TIMEOUT`` is
0. Plane *P* alone returns credit for destination 20, 4 beats every 48
cycles. Plane *Q* alone has credit for destinations 100 and 104, 255 beats
ahead, and ports 2 and 3 send back-to-back 16-beat packets there. Port 1
sends 4-beat packets to destination 20 with 12 to 18 idle cycles between
them, and port 0 a 16-beat packet to destination 20 at 200, 1,400 and
2,600 cycles. Each of port 0's frames must start within 391 cycles of its
``eop``: 11 to its first try, the interface specification's bound of
42 + 5 x 48 + 22 cycles for 16 beats and slice 1's one 4-beat head, and
76 from the decision to the first beat at the plane. Slices 2 and 3 must
still start a frame at least every 581 cycles. On 2.3::

    starve, credit on plane 1, horizon on plane 5: frames of slices 0 to 3 started
    in cycles 15094 to 18897: 0 79 59 59; longest wait for a start: 3803 153 96 96
    cycles; REFUSALS 3748
    cycle 18897: starve: port 0's 16-beat frame 0 to destination 20 never started,
    with plane 1 returning 4 beats every 48 cycles

On 2.4::

    starve, credit on plane 1, horizon on plane 5: frames of slices 0 to 3 started
    in cycles 15091 to 18894: 3 67 59 59; longest wait for a start: 1200 240 96 96
    cycles; REFUSALS 3756
    starve: port 0's 16-beat frames started 236 236 236 cycles after their eop
    starve, credit on plane 6, horizon on plane 2: frames of slices 0 to 3 started
    in cycles 19137 to 22940: 3 67 56 62; longest wait for a start: 1200 240 128 64
    cycles; REFUSALS 3760
    starve: port 0's 16-beat frames started 236 236 236 cycles after their eop

The run's earlier cases give 2.3's figures: the four sharing cases start
19/19/20/19, 22/22/21/21, 20/19/19/19 and 0/11/11/55 frames in 2,500
cycles, with the longest wait for a start 145 cycles. In the starvation case
at its start, 11 frames of other ports go ahead of the 16-beat frame (12 on
2.3), and the protected frame of its second part starts in cycle 916 (943).

The reference model answers for 2.4 with the same rule. Its new test runs
the case for 3,000 cycles with the rule off and on: off, the 16-beat head
is refused 817 times and never decided; on, it is decided 222 cycles after
its first refusal, against the bound of 304, and slices 2 and 3 get 49 and
47 frames (48 and 48 with the rule off), at most 96 cycles apart.

Not checked
-----------

The bench judges the bound for this case alone, with one other slice's
4-beat frames; the bound with three other heads of 16 beats is derived, not
run. The hazard cycles are left out of the bound, as in the sharing bound.
