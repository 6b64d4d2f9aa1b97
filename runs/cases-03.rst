cases-03: our own checks on their bad inputs at release 2.2
===========================================================

``make cases RELEASE=2.2 THREADS=8`` ran every folder of ``tests/cases/``
in a clean clone of 1f4ba31, on a build folder made up of a fresh 2.2 build
(the 2.1 levels, the 2.2 ECO and the 2.2 flat timing with the new flat
check, run fix-01), the 2.0 levels built beside them, and the routed 1.0
levels with their sign-off reports from a ``make signoff RELEASE=1.0`` in
another clone (SIGNOFF PASS at every level),
since the older cases read those. It took 18 minutes and ended::

    cases: 17 passed, 0 failed

Every folder passed: ``clock``, ``clock_report``, ``counters_latency``,
``counters_wrap``, ``def_splice``, ``flat_timing``, ``floorplan``,
``gds_xor``, ``handoff_sdc``, ``handoff_views``, ``latency_window``,
``scan_chains``, ``scan_shift``, ``spares``, ``status_equivalence``,
``targets`` and ``version``. Over them, 36 good inputs passed and 87 bad
inputs failed with their expected messages. The GDS XOR case, changed to
expect the eleven layers of the final 2.2 ECO, passed::

    gds_xor/releases: good input passed (gds_xor: 47 layers compared, 11 differ: M2 drawing (20/0), V1 drawing (21/0), ...)
    gds_xor/held: failed as expected: gds_xor: FAIL, layers that must not change differ: V1 drawing (21/0), 83 polygons, ...

The clock case now shows the flat check failing on the report's counts (40
top SPEF warnings, 5,000 on ``u_slice0``, 33,161 unannotated and 9,999
partially annotated drivers, 5,000 unconstrained endpoints), on missing
SPEFs and counts, on unlisted names and on a list entry that matches
nothing or has no reason; the flat timing case shows the rule stopping on
an empty or missing SPEF at any level.

A first run in the same folder failed three folders for reasons of the
run, not of the checks: the flat timing case still called the clock check
without the release's list, which the check now needs (mended in 1f4ba31),
the floorplan case found no ``PLACED.def`` of the 1.0 and 2.0 partitions,
which ``make layout`` does not copy, and the targets case lacked the 1.0
slice's sign-off report. Not run here: the whole set against the 2.3 build, whose folders read the
older releases' levels in the same way. The clock case alone ran on the
2.3 flat timing of flat-08 (``RELEASE=2.3``): its good input passed with 66
checks and its 18 bad inputs failed as expected.
