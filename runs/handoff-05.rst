handoff-05: stand-alone constraints and views of release 2.1
=============================================================

The stand-alone constraints of the 2.1 top, one file for each mode and
corner in ``flow/constraints/handoff_spare``, were written from its routed
layout of run spare-01 by::

    make handoff-sdc RELEASE=2.1 HANDOFF_RUN=handoff-05 HANDOFF_TOP_RUN=spare-01

and checked by ``make handoff-check`` in the record run signoff-08. The
constraints count from a virtual clock whose source latency is that of the
top's register nearest the mean (410.8 to 471.8 ps at SS, early to late,
against 397.5 to 458.1 ps in 2.0), because the top's registers now stand 29
to 34 ps after the slices (spare-01).

Port slacks of the routed top, the sign-off constraints against the
stand-alone ones, in six sessions::

    session     ports setup ends           worst setup difference hold ends            worst hold difference
    func_ss      3940       3896    +0.001 ps         host0_ready      3895    -0.000 ps     plane1_data[89]
    func_ff      3940       3896    -0.001 ps     plane4_data[76]      3895    -0.000 ps      host3_data[92]
    shift_ff     3940       3896    +0.001 ps    plane4_data[234]      3895    -0.000 ps      host3_data[92]
    handoff slack: 6 sessions, 0 faults over 1.0 ps or unread

The block's LEF and Liberty in a wrapper with a register on every port, in
mode func at SS and FF, against the budgets::

    ss     input hold     1253     0.0-0.0        102.2   -11.058 ps  credit1_dest[3]
    ff     input hold     1253     0.0-0.0         49.7    -5.549 ps  credit1_dest[3]
    ff     output setup   2642    67.7-631.7       12.1    -3.145 ps plane2_data[197]
    handoff budgets: 2 corners, 0 faults over 20.0 ps or unread

    handoff pins: 3941 signal pins of fas_top.lef, 0 faults

Both checks passed, as in 2.0 (handoff-04). The maps of spare cells and
version cells that ``make handoff`` adds are checked against the routed DEFs
by ``make handoff-maps-check`` (spare-01, signoff-08).
