handoff-07: stand-alone constraints and views of release 2.3
============================================================

The stand-alone constraints of the 2.3 top, one file for each mode and
corner in ``flow/constraints/handoff_fix``, were written from the routed top
of run fix-02 by::

    make handoff-sdc RELEASE=2.3 HANDOFF_RUN=handoff-07 HANDOFF_TOP_RUN=fix-02

The top is a new layout, so they are new. The reference register of the
ports moved from the credit intake to the crossbar
(``u_crossbar.plane_header[261]``), with a latency of 396.8 to 456.4 ps at
SS (2.2: 410.8 to 471.8 ps), 308.5 to 353.1 ps at TT and 257.7 to 294.0 ps
at FF, and every port budget follows from the new top's own delays.

``make handoff THREADS=4`` at 2.3, in the checkout on the layouts of
fix-02, wrote ``build/handoff`` with the 2.3 views, the spare maps of the
three 2.3 levels and the version map at 0x03, and checked them: port slacks
of the routed top with the sign-off constraints against the stand-alone
ones in six sessions, the block's LEF and Liberty in a wrapper with a
register on every port against the budgets, and the maps against the
routed DEFs and netlist::

    func_ss      3940       3896    -0.001 ps     plane0_data[82]      3895    +0.000 ps   plane4_header[54]
    func_ff      3940       3896    -0.000 ps     credit0_dest[0]      3895    -0.001 ps      ahb_hrdata[10]
    handoff slack: 6 sessions, 0 faults over 1.0 ps or unread
    ss     input hold     1253     0.0-0.0        102.8   -10.778 ps credit6_limit[2]
    ff     output setup   2642    75.8-631.7       12.3    -3.103 ps  plane5_data[20]
    handoff budgets: 2 corners, 0 faults over 20.0 ps or unread
    version cells map: version cells: PASS, 17 of 17 checks passed (ID[7:0] = 0x03)

The hand-off holds no scan chain or GDS layer table at 2.3, as at 2.1: the
chains are those of a new layout (9,429 to 9,435 flops, signoff-12), and
every layer changed.
