handoff-04: stand-alone constraints and views of release 2.0
============================================================

The stand-alone constraints of the narrow top, one file for each mode and
corner in ``flow/constraints/handoff_narrow``, were written from its routed
layout by::

    make handoff-sdc RELEASE=2.0 HANDOFF_RUN=handoff-04 HANDOFF_TOP_RUN=narrow-02

and checked by ``make handoff-check RELEASE=2.0``, which signoff-06 ran again
on its own build. The constraints count from a virtual clock whose source
latency is the mean of the top's registers (397.5 to 458.1 ps at SS, early
to late), and give each output the credit of its launch register's shared
clock path (14.8 to 60.3 ps at SS, 14.8 to 59.2 ps in 1.1).

Port slacks of the routed top, the sign-off constraints against the
stand-alone ones, in six sessions::

    session     ports setup ends           worst setup difference hold ends            worst hold difference
    func_ss      3940       3896    -0.001 ps       credit6_ready      3895    -0.001 ps    plane4_data[103]
    func_ff      3940       3896    +0.000 ps     plane0_data[26]      3895    +0.001 ps    plane0_data[103]
    shift_ff     3940       3896    +0.001 ps    plane0_data[103]      3895    +0.001 ps    plane0_data[103]
    handoff slack: 6 sessions, 0 faults over 1.0 ps or unread

The block's LEF and Liberty in a wrapper with a register on every port, in
mode func at SS and FF, against the budgets::

    ss     input hold     1253     0.0-0.0        102.8   -11.404 ps credit7_limit[6]
    ff     input hold     1253     0.0-0.0         49.7    -5.841 ps credit7_limit[6]
    ff     output setup   2642    76.4-631.6       12.2    -3.217 ps plane0_data[168]
    handoff budgets: 2 corners, 0 faults over 20.0 ps or unread

Both checks passed. The views give the budgets within 20 ps and the
stand-alone constraints the sign-off's port slacks within 0.001 ps, as for
1.1 (handoff-03). The scheduler's hand-off files are its routed netlist and
SPEF of ``fas_sched_narrow``; its abstract and timing views are read by the
top's sign-off, whose ``macros`` check passed (signoff-06).
