signoff-13: release run of 2.3
==============================

A clean clone of fbebe92 beside the checkout, with an empty build folder,
ran one command from start to end::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

It laid out every 2.3 level from the committed files (15 minutes), signed
off the partitions side by side and then the top, and ran every one of our
own steps beside them, in 62 minutes (05:40 to 06:42), part of it beside
the flat runs of flat-09. Every step passed::

    SIGNOFF PASS fas_slice-fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched-fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_top-fix: 31 passed; not applicable: antenna, rebuilt, faults

    signoff-fas_slice_fix pass
    signoff-fas_sched_fix pass
    signoff-fas_top_fix pass
    scan-shift-routed pass
    reset-sim pass
    flat-timing pass
    flat-clock pass
    latency-window pass
    handoff-check pass
    spares-routed pass
    targets pass
    clock-report pass

``record`` passed at every level against signoff-12's figures in
``runs/signoff.csv``, and ``levels`` at the top found both partitions' runs
of this folder. Every figure of the three reports equals signoff-12's, but
the time of the RTL simulation and the scheduler's branch coverage, which
is 100% here with the exclusion that came after signoff-12's scheduler run.
The routed DEF, GDS and SPEF of every level, and the top's netlist, have
the SHA-256 sums of the record's build (fix-02):

==================================  ================
File                                SHA-256, first 16
==================================  ================
``fas_slice_fix/6_final.def``       3edf5b5f47b3b988
``fas_slice_fix/6_final.gds``       7178476a0bc214d7
``fas_sched_fix/6_final.def``       d8e77ff3164ac6cf
``fas_sched_fix/6_final.gds``       5f17d9a2e59ecc96
``fas_top_fix/7_eco.def``           ee85a97f28ff550d
``fas_top_fix/7_eco.gds``           78d2e38c297de266
``fas_top_fix/7_eco.spef``          72dce7290c886601
``fas_top_fix/7_eco.v``             c369f4d2f93f9fb2
==================================  ================

Release 2.3 is therefore fbebe92, signed off at every level. Not run here:
``make handoff`` (handoff-07 ran it in the checkout), the cases and the
Murphi models.
