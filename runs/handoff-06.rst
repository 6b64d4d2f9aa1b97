handoff-06: stand-alone constraints, views and tables of release 2.2
====================================================================

The stand-alone constraints of the 2.2 top, one file for each mode and
corner in ``flow/constraints/handoff_status``, were written from the routed
top of run status-01 by::

    make handoff-sdc RELEASE=2.2 HANDOFF_RUN=handoff-06 HANDOFF_TOP_RUN=status-01

They equal 2.1's (``flow/constraints/handoff_spare``, handoff-05) in every
line but the first, which names the source: the ECO kept every wire of the
clock and of the ports' paths, and the reference register and its latency
(410.8 to 471.8 ps at SS) are those of 2.1. The constraints that the first
ECO gave, which routed every changed net anew, differed from 2.1's in the
reference's latency by 3 fs, at c1e81ae.

``make handoff-check`` passed in the record run signoff-10. Port slacks of
the routed top, the sign-off constraints against the stand-alone ones, in
six sessions, and the block's LEF and Liberty in a wrapper with a register
on every port against the budgets, as in 2.1::

    func_ff      3940       3896    -0.001 ps     plane4_data[76]      3895    -0.000 ps      host3_data[92]
    shift_ff     3940       3896    +0.001 ps    plane4_data[234]      3895    -0.000 ps      host3_data[92]
    handoff slack: 6 sessions, 0 faults over 1.0 ps or unread
    ss     input hold     1253     0.0-0.0        102.2   -11.058 ps  credit1_dest[3]
    ff     output setup   2642    67.7-631.7       12.1    -3.145 ps plane2_data[197]
    handoff budgets: 2 corners, 0 faults over 20.0 ps or unread

``make handoff THREADS=8`` at 2.2, in the checkout of 63e683c on the
layouts of status-01, wrote ``build/handoff`` with the 2.2 top's views and
these additions, and checked the maps against the ECO's DEF and netlist:

===========================  ====================================================
File                         At release 2.2
===========================  ====================================================
``spares_fas_top.tsv``       the 1,422 spare cells of the top, with ``use`` and
                             ``pins``: 15 used, every other cell on its tie net
``spares_fas_slice.tsv``,    as in 2.1
``spares_fas_sched.tsv``
``version_cells.tsv``        ``ID[7:0]`` = 0x02, bits 1 and 0 from their
                             partner ties
``scan_chains.tsv``          chains of 9,427, 9,426, 9,426 and 9,421 flops,
                             inverting yes, no, no and yes
``gds_layers_changed.tsv``   11 of 47 layers changed: V1 to V6 and M2 to M6,
                             between (203.7, 50.3) and (226.6, 104.5) um
===========================  ====================================================

::

    fas_top_status map: check_spares: fas_top PASS
    version cells map: version cells: PASS, 17 of 17 checks passed (ID[7:0] = 0x02, bits 1, 0 from the partner)
    scan_chains: PASS, chains of 9427 9426 9426 9421 flops
    gds_xor: PASS, only V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 may differ

The largest change is on M5, 4.18 um2 of new or removed wire; V6 changes in
one cut. ``VERSION`` in the folder reads 2.2, and ``SHA256SUMS`` lists every
file.
