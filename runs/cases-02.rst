cases-02: our own checks on their bad inputs at release 2.1
===========================================================

``make cases THREADS=8`` ran every folder of ``tests/cases/`` on the 2.1
build of run spare-01 (the record run signoff-08's folder), to which the
routed 1.0 and 2.0 levels and their sign-off reports had been added, since
the older cases read those: the floorplan case the 1.0 and 2.0 placements,
the version case the 2.0 top's netlists, and the targets case the 1.0
sign-off reports. The cases of release 2.1 are new: ``spares`` (15 inputs)
and ``version`` (16 inputs), each seen failing with its expected message on
every bad input and passing on the good ones.

::

    clock pass
    clock_report pass
    counters_latency pass
    counters_wrap pass
    flat_timing pass
    floorplan pass
    handoff_sdc pass
    handoff_views pass
    latency_window pass
    scan_shift pass
    spares pass
    targets pass
    version pass

The targets case first failed its IR inputs, whose 1.0 sign-off reports
were not yet in the folder, and passed when run again with them. Every
case takes its good input from the build it is given, so a folder that
lacks a release's outputs fails those cases, as a check that cannot run
must.
