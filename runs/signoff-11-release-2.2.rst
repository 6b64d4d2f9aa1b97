signoff-11: release run of 2.2
==============================

Commit 0cba461, the commit after the record of signoff-10 (which adds only a
sub-case of the DEF splice case), was cloned into a folder beside the
project's checkout, with an empty build folder, and one command ran from
start to end at a fixed thread count::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

It built the 2.1 levels from synthesis to GDS, the 2.2 ECO on the 2.1 top,
signed off the three levels and ran every one of our own scripts. It took
173 minutes (05:57 to 08:50), the top's deck check 104 of them (6,234 s),
beside the 2.1 sign-off of rebuild-03 for its whole length and a 2.0 and a
1.0 build for its last hour.

The sign-off command was version 1.6d. An earlier try of the same run,
started at 04:47 beside three other sign-off runs, lost two router
processes of the slices' ``routing`` check to the machine's out-of-memory
killer (``openroad exited with -9``) and was stopped; its layouts are those
below byte for byte, and its frozen check is quoted below.

Verdicts
--------

::

    SIGNOFF PASS fas_slice-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fas_sched-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fas_top-status (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

Release 2.2 is therefore not signed off at the top. Under ``--release`` a
pending row does not make a check open, and ``frozen`` fails on the item
that ``signoff/pending`` holds as a fault of the command::

    FAIL  frozen       14 of 15 items passed, 302 s
            fail layer/M1: 32 changes: _00107_ (VIA12 new at 221.157 92.655), _00289_ (VIA12 new at
              222.291 103.905), ... and 27 more [open: tool: the check counts each new or removed VIA12 ...]
            note: clock_tree: frozen.except allows 1 changes

The row was tried again with version 1.6d on the first try's build
(``signoff run signoff/fas_top_status.toml --only frozen``): the same 32
changes, every other item passing, and the same figures,
``cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0
nets_rerouted=34`` (the two version ties that swap their nets, run
status-01). The stream XOR that stands in for the item passed as a step of
this run::

    gds_xor: 47 layers compared, 11 differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0),
      M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0),
      V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0)
    gds_xor: PASS, only V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 may differ

Every other check of the three levels passed, ``lock`` and ``record`` (19,
19 and 20 figures within 2% of ``runs/signoff.csv``) among them, and at the
top ``equiv``, ``rtl``, ``gatesim``, ``coverage``, ``mutants``, ``lvs`` and
``drc``. Mutants: the top caught 29 of 30 and 19 of 20, as in signoff-10.

Figures
-------

Every figure of the three levels equals signoff-10's: setup +0.079515 ns
and hold +0.017054 ns at the top, 197.98 mW, 734,399 um of wire, IR drop
1.944% at the top and 2.402% for the worst rail of both levels added.

Our own scripts
---------------

::

    signoff-fas_slice_spare pass
    signoff-fas_sched_spare pass
    signoff-fas_top_status FAIL
    scan-shift-routed pass
    reset-sim pass
    flat-timing pass
    flat-clock pass
    latency-window pass
    handoff-check pass
    equivalence-fas_top_status pass
    spares-status pass
    floorplan-status pass
    gds-layers-status pass
    targets pass
    clock-report pass

``signoff-fas_top_status`` fails with the verdict above. The latency window
ran here, for the first time in a sign-off run, with the ports' tolerance
counted from the mean clock arrival, and gave flat-07's table::

    Class       early   late
    host           18     48
    plane         207     28
    credit         18     36
    ahb            43     37
    scan_port      56     76
    all ports      18     28  (host early, plane late)

Layouts
-------

The 2.1 levels came out byte for byte as signoff-08's (rebuild-03), and the
2.2 top as the first try's (SHA-256 of both builds)::

    25ca264b032bc000b7c2a8d549de137405ec06cf72026bc6dbb5473a4db90695  fas_top_status/8_status.def
    a64037aa4672390cd8f02f87fd495d90450d117fba8c5f36989d134c3afd61af  fas_top_status/8_status.spef
    ac101e37a4fc1ff2e24dc1213bc03a69485ea94294bfcb2c73132a7551fa2c1b  fas_top_status/8_status.gds
    53a3ab9506a17911eb31a6ae7c89a07e9cef8ab26584823771a8645c87ed5b41  fas_top_status/8_status.v
    efc692fa9f59da442033afd59ea406d8c13912930a48b781360f50217c247a00  fas_top_status/8_status_edit.v
