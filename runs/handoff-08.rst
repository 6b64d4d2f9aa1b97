handoff-08: stand-alone constraints of release 2.4
==================================================

The stand-alone constraints of the 2.4 top, one file for each mode and
corner in ``flow/constraints/handoff_credit``, were written from the routed
top of run credit-02 by::

    make handoff-sdc RELEASE=2.4 THREADS=8 HANDOFF_RUN=handoff-08 HANDOFF_TOP_RUN=credit-02

The top is a new layout, so they are new. The reference register of the
ports moved from the crossbar to the credit intake
(``gen_credit[3].u_credit.restart``), with a latency of 414.0 to 476.6 ps
at SS (2.3: 396.8 to 456.4 ps), 316.4 to 362.5 ps at TT and 260.7 to
297.2 ps at FF, and every port budget follows from the new top's own
delays. The mean latency is about 17 ps later at SS than 2.3's, as the
trunk takes 19 pads against 16 (credit-02).

The ``handoff-check`` step of signoff-14 checked them on the same layout:
port slacks of the routed top with the sign-off constraints against the
stand-alone ones in six sessions, and the block's LEF and Liberty in a
wrapper with a register on every port against the budgets::

    func_ss      3940       3896    -0.001 ps      plane3_restart      3895    -0.001 ps      plane3_restart
    func_ff      3940       3896    +0.001 ps         scan_out[2]      3895    +0.001 ps   plane0_header[63]
    handoff slack: 6 sessions, 0 faults over 1.0 ps or unread
    ss     input hold     1253     0.0-0.0        102.4   -10.150 ps credit1_limit[4]
    ff     output setup   2642    64.2-631.7       12.1    -3.112 ps plane7_header[31]
    handoff budgets: 2 corners, 0 faults over 20.0 ps or unread
    handoff pins: 3941 signal pins of fas_top.lef, 0 faults

``make handoff RELEASE=2.4 THREADS=8`` in the checkout then wrote
``build/handoff`` with the 2.4 views, the spare maps of ``fas_slice_fix``,
``fas_sched_credit`` and ``fas_top_credit`` and the version map at 0x04,
and checked them against the routed DEFs and netlist (42 seconds)::

    fas_top_credit map: check_spares: fas_top PASS
    version cells map: version cells: PASS, 17 of 17 checks passed (ID[7:0] = 0x04)
