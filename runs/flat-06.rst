flat-06: flat timing of release 2.1
===================================

Both levels of the routed 2.1 block of run spare-01 were read flat, the
partitions' netlists and parasitics under the top's, in the record run
signoff-08 (``make flat-timing flat-clock latency-window``). The 386 spare
flops, whose clock pins stay tied low until an ECO uses them, are counted
apart from the clock's sinks (``spare_flops`` in each session's summary), and
no sink is left without the clock.

======================================  =========================  =========================
Figure                                  2.1 (this run)             2.0 (flat-05)
======================================  =========================  =========================
setup, SS, func and shift               +0.024 ns                  +0.028 ns
hold, FF, func and shift                +0.013 ns                  +0.0115 ns
hold, SS                                +0.040 ns                  +0.034 ns
insertion at SS                         0.400 to 0.464 ns          0.394 to 0.451 ns
insertion at FF, at most                0.293 ns                   0.295 ns
flat skew, SS, TT, FF                   64, 41, 36 ps              58, 44, 45 ps
neighbour clock tolerance, all ports    18 ps early, 45 ps late    11 ps early, 54 ps late
======================================  =========================  =========================

Every limit holds: setup and hold at least 0 with the closure margin of 10
ps for hold, insertion at most 595 ps and flat skew at most 100 ps. At SS
the slices' mean insertion is 418 to 427 ps, the scheduler's 424 ps and the
top's registers' 444 ps::

    group         sinks     min    mean     max   below min below max
    u_slice0       7491   0.400   0.418   0.445       0.188     0.226
    u_slice2       7491   0.408   0.427   0.454       0.188     0.226
    u_sched        3322   0.411   0.424   0.444       0.130     0.154
    top            4413   0.427   0.444   0.464        none      none
    flat skew 0.064 ns over 37725 sinks, 0 sinks without fclk

The skew at SS runs from a slice's earliest flop to the top's latest
register, 6 ps more than in 2.0: the top's registers stand later after the
calibrated trunk balance (spare-01). The early tolerance of 18 ps is set by
the host inputs into ``u_slice1`` at FF, and the late one of 45 ps by the
register slave's ``ahb_hrdata`` outputs at FF (54 ps in 2.0).
