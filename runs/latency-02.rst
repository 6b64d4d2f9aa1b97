latency-02: latency windows of the closed design
================================================

``make latency-window`` ran on the layouts of signoff-02 (the partitions'
``6_final``, the top's ``7_eco``), read from a build of the same commit in
another folder whose DEF and SPEF files are byte for byte those of
signoff-02. The method is that of latency-01. Each session checked first
that a 50 ps offset moves every sink of a group by 50 ps and no other sink,
and that re-reading the constraints leaves the worst slacks as they were.

Windows
-------

Offset in ps at which each group still passes, early / late:

=========  ==========  =========  ==========  =========  =========
Group      SS func     FF func    SS shift    FF shift   Window
=========  ==========  =========  ==========  =========  =========
u_slice0   100 / 62    72 / 12    162 / 62    72 / 12    72 / 12
u_slice1   100 / 62    58 / 12    142 / 62    58 / 12    58 / 12
u_slice2   88 / 62     74 / 18    184 / 62    74 / 18    74 / 18
u_slice3   88 / 62     82 / 18    174 / 62    82 / 18    82 / 18
u_sched    140 / 90    52 / 38    140 / 90    52 / 38    52 / 38
top        90 / 40     34 / 14    90 / 40     34 / 14    34 / 14
=========  ==========  =========  ==========  =========  =========

Every window is set by a hold check at FF. With the hold closure of 10 ps
the slice's late window grew from 8 to 12 ps and the top's early one from 18
to 34 ps (latency-01 had the layouts of ecf7a6a). A re-spun partition tree
must keep its mean arrival within these windows:

=========  =====  =====  ===============================================================
Partition  Early  Late   Failing path at FF
=========  =====  =====  ===============================================================
slice      58 ps  12 ps  early: ``u_slice1`` status to ``u_ahb.backlog_q[7]``;
                         late: ``host0_data[182]`` into ``u_slice0``'s ingress register
scheduler  52 ps  38 ps  early: ``u_sched`` decision to the top's decision pipeline;
                         late: the top's descriptor pipeline into queue 1
top        34 ps  14 ps  early: the decision pipeline into ``u_slice1``'s egress;
                         late: ``credit4_dest[0]`` into credit intake 4
=========  =====  =====  ===============================================================

Neighbouring clocks
-------------------

A neighbour whose clock comes early is what a group moved late sees, so the
tolerance of neighbouring clocks at each interface follows from the
windows of the groups behind its ports:

=========  ======  ======  ===============================================
Ports      Early   Late    Limited by
=========  ======  ======  ===============================================
host       12 ps   88 ps   early: ``host1_data[188]`` into ``u_slice1``;
                           late: ``host2_ready``
plane      251 ps  51 ps   late: ``plane5_data[251]``
credit     14 ps   55 ps   early: ``credit4_dest[0]``; late: ``credit5_ready``
AHB        16 ps   69 ps   early: ``ahb_haddr[2]``; late: ``ahb_hrdata[11]``
scan       34 ps   182 ps  early: ``scan_in[2]`` into ``u_slice0``;
                           late: ``scan_out[0]``
all ports  12 ps   51 ps
=========  ======  ======  ===============================================

The integration notes publish this as the tolerance: a neighbour's clock may
arrive up to 12 ps before and 51 ps after the published mean latency, at
every corner, in place of the ±30 ps that had no run behind it. The early
side is short because every input's minimum budget is 0, so an early
neighbour eats straight into the hold margin of the input registers.

The four sessions took about 40 minutes, two side by side on four threads each,
on a loaded machine. Not covered: TT, and skew inside a re-spun tree, which
uses up its window sooner than an offset of the whole group.
