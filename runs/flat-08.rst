flat-08: flat timing of 2.3, with the parasitics and endpoints judged
=====================================================================

Flat timing of the 2.3 layouts of fix-02, by ``make flat-timing
latency-window THREADS=8 RELEASE=2.3`` and ``make flat-clock RELEASE=2.3``
in the checkout of 3a69f95: the routed top ``fas_top_fix/7_eco`` with both
partitions' routed netlists and each level's SPEF at its path, SS and FF in
modes func and shift and TT in mode func. It is the first flat run of a
release with the check that fails on SPEF warnings, on a level read without
its SPEF, and on drivers without parasitics or unconstrained endpoints that
the release's list does not name (fix-01).

Every session read the top's SPEF and all five instances' without a
warning. 3,408 drivers have no parasitics, all without a load and all on
``scripts/flat_waivers/2.3.toml``: outputs of unused spare cells, unused
adder outputs and the eight partner ties of the version cells, which 2.3
synthesizes at 0x03 and so leaves no bit on its partner. 2.2's list named
two more ties, left open by its metal change, and 2.3's drops them. The 44
unconstrained endpoints are the AHB inputs that drive no logic and the
reset synchronizer's first stage, as in 2.2. None is partially annotated.

.. code-block:: text

    ss_func unannotated drivers (3408, 3408 listed)            0  none unlisted     PASS
    ss_func unconstrained endpoints (44, 44 listed)            0  none unlisted     PASS
    ss_func setup                                          0.022  at least 0.000 ns  PASS
    ff_func hold                                           0.012  at least 0.010 ns  PASS
    ss_func flat skew                                      0.065  at most 0.100 ns  PASS
    66 passed, 0 failed

=======================================  ===================  ===================
Figure                                   2.2 (flat-07)        2.3
=======================================  ===================  ===================
setup, SS func                           +0.024 ns            +0.022 ns
hold, FF func and shift                  +0.013 ns            +0.012 ns
hold, SS                                 +0.040 ns            +0.021 ns
insertion, SS                            0.400 to 0.464 ns    0.385 to 0.451 ns
insertion, FF                            0.257 to 0.293 ns    0.242 to 0.284 ns
flat skew, SS / TT / FF                  64 / 41 / 36 ps      65 / 49 / 42 ps
neighbour tolerance, early / late        18 / 28 ps           11 / 29 ps
mean latency of the top's registers      445 / 342 / 284 ps   428 / 329 / 273 ps
=======================================  ===================  ===================

Latencies are at SS, TT and FF in that order. The neighbour tolerance is
counted from the mean arrival, as in flat-07.
In 2.3 it is set early by the hold of ``host1_data[38]`` into
``u_slice1`` at FF, where 2.2 had 18 ps: a MAC whose clock arrives more
than 11 ps before the block's mean arrival misses that hold. Late it is set by the plane outputs at FF as before. The slice's
partition window is 20 ps early and 10 ps late, the scheduler's 44 and 24,
the top's 22 and 12. At SS ``u_slice2`` and ``u_slice3`` arrive 13 ps
before ``u_slice0`` and ``u_slice1`` on average (404 against 417 ps), which
sets most of the flat skew.

The same check was run on 2.2, rebuilt at 81d02eb: its figures are flat-07's
to the picosecond, with 3,331 listed drivers and 44 listed endpoints (fix-01).
