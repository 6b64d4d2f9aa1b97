fas_top-02: top placement against budget views of the partitions
==================================================================

Before the partitions had views of their own, the top was placed against
placeholder views whose arcs are the partition budgets exactly: an output
arc of 1176 - 35 - budget ps and an input setup of the same form, so that a
path through two partitions gets only what the two budgets leave to the top.
The netlist was the top RTL synthesized with the partitions as black boxes
(16,370 cells, 4,141 of them registers).

Placement ended at WNS -62 ps, TNS -446 ps. Every failing end was a path
between partitions or between a partition and a port; the top's own logic
(crossbar, pipeline flops, credit intake, register slave) met with 50 ps or
more::

    -61.9  u_sched/scan_in[2]   <- u_slice3/scan_out   (slice 3 to scheduler, 159 um)
    -23.7  u_slice1/scan_in[1]  <- u_slice0/scan_out
    -19.5  u_slice3/scan_in[0]  <- u_slice2/scan_out
     -7.3  host0_ready          <- u_slice0/host_ready
    +34.4  u_slice0/host_data   <- host0_data

The scan hops run straight from one partition to the next in functional
mode too. With 588 ps on each side, the budgets leave the top
588 + 588 - 1141 = 35 ps for a wire of up to 160 um, which no placement
meets. The host ready path has 1141 - 530 - 541 = 70 ps at the top, and the
top's 5% late derate on the partition's 541 ps arc takes 27 ps of it. The
host inputs pass because the derate does not act on setup checks.

Both are faults of the budgets, not of the top's layout, so no setting was
changed for them. They are reported for the partition budgets: the scan
ports of a partition could take 900 ps in functional mode, since they are
driven straight from a flop or reach one directly, and the derate on the
view arcs must be counted into the host budget split.

=======================================  ================  =================
Figure                                   fas_top-02        fas_top-03
=======================================  ================  =================
partition views                          budgets           slice from its
                                                           global placement,
                                                           scheduler budgets
WNS at SS, ns                            -0.062            +0.051
TNS at SS, ns                            -0.446            0
=======================================  ================  =================
