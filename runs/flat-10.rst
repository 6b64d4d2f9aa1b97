flat-10: flat timing of 2.4
===========================

Flat timing of the 2.4 layouts of credit-02, by the ``flat-timing``,
``flat-clock`` and ``latency-window`` steps of ``make signoff RELEASE=2.4
THREADS=8`` (signoff-14): the routed top ``fas_top_credit/7_eco`` with the
slice's and the new scheduler's routed netlists and each level's SPEF at
its path, SS and FF in modes func and shift and TT in mode func.

Every session read the top's SPEF and all five instances' without a
warning. 3,417 drivers have no parasitics, all without a load and all on
``scripts/flat_waivers/2.4.toml``, whose entries are 2.3's: outputs of
unused spare cells, unused adder outputs and the partner ties of the
version cells. The 44 unconstrained endpoints are 2.3's. None is partially
annotated.

.. code-block:: text

    ss_func unannotated drivers (3417, 3417 listed)            0  none unlisted     PASS
    ss_func setup                                          0.014  at least 0.000 ns  PASS
    ff_func hold                                           0.014  at least 0.010 ns  PASS
    ss_func flat skew                                      0.060  at most 0.100 ns  PASS
    66 passed, 0 failed

=======================================  ===================  ===================
Figure                                   2.3 (flat-08)        2.4
=======================================  ===================  ===================
setup, SS func                           +0.022 ns            +0.014 ns
hold, FF func and shift                  +0.012 ns            +0.014 ns
hold, SS                                 +0.021 ns            +0.040 ns
insertion, SS                            0.385 to 0.451 ns    0.399 to 0.459 ns
insertion, FF                            0.242 to 0.284 ns    0.252 to 0.293 ns
flat skew, SS / TT / FF                  65 / 49 / 42 ps      60 / 48 / 41 ps
neighbour tolerance, early / late        11 / 29 ps           18 / 25 ps
mean latency of the top's registers      428 / 329 / 273 ps   444 / 339 / 280 ps
=======================================  ===================  ===================

Latencies are at SS, TT and FF in that order, and the neighbour tolerance
is counted from the mean arrival. Early it is now set by the hold of
``credit3_limit[7]`` into the credit intake at FF, and late by the plane
outputs at FF (``plane4_data[124]``). The slice's partition window is 34 ps
early and 26 ps late, the scheduler's 42 and 24, the top's 24 and 18. The
worst setup path flat is the scheduler's booking path, whose own sign-off
reads +0.034 ns; flat timing reads it 20 ps lower, as it read 2.3's 11 ps
lower, and +14 ps is the least that any 2.x release has kept flat.
