FAS clock distribution report
=============================

The FAS has one clock, ``clk``, which enters at the south edge of the top.
The top carries it on M7 through a scripted trunk to a split near the middle
of the die, and from there over matched branches to the clock pins of the
five partitions and to the root of a tree for the top's own registers
(4,413 in release 1.1, 4,141 in 1.0).
Each partition builds its own tree below its pin, and the SRAM clock pins hang
on those trees at the same depth as the flops. Because the top sees each
partition only through its timing view, it balances every branch against
the insertion that the view gives for the partition's own tree, so that every
group of registers has the same mean arrival.

The figures are those of release 1.1: the layouts of run signoff-04, the
clean build with the top's hold ECO and the plane frame counters ECO on it,
timed flat in flat-04. Release 1.0 (signoff-02, flat-03) differs only in the
top's own tree, as the sections below say. Every table here is printed by
``scripts/clock_report.py``, and the line above each table names the section
and the runs. The last section tells how to print them again for a new build.

Trunk
-----

The clock pin lies on an M7 track under the 6 um channel between the slice
column (east edge at x = 192.1 um) and the scheduler. From there the trunk
runs north along that channel in stages of 60 um to the split, which sits
midway between the clock pins of ``u_slice1`` and ``u_slice2``. The split
drives a sub-split midway between each pair of slices, the scheduler's branch
and the register root. The sub-splits drive one branch buffer beside each
slice's clock pin on the slice's east edge. The register root stands at the
mean location of the top's register clock pins, and the tree builder makes a
tree below it for those registers alone.

Every trunk net except the register root's carries the ``clock_trunk`` rule
(twice the width and twice the spacing) and may use M7 only for its long
runs. The split's net leaves M7 for M6 on its eastward legs to the scheduler
and the register root, which is why only 64% of it is on M7. The pads are
``BUFx2`` cells that the balance step adds in front of a branch buffer (see
below), and they stand beside it.

Printed by ``scripts/clock_report.py --section trunk`` from signoff-04.

Clock pin ``clk`` on M7 at (195.1, 0.0) um, split at (195.1, 191.4) um, pads: 3 on registers, 5 on u_sched.

=====  =====================  =========  =============  ===========  =================  ====================================================================
Depth  Buffer                 Cell       At (x, y), um  Rule         Routed             Drives
=====  =====================  =========  =============  ===========  =================  ====================================================================
0      clk                    -          pin            -            71 um, 100% on M7  clock_trunk_1
1      clock_trunk_1          BUFx12f_L  195.1, 71.3    clock_trunk  61 um, 98% on M7   clock_trunk_0
2      clock_trunk_0          BUFx12f_L  194.8, 131.2   clock_trunk  63 um, 95% on M7   clock_split
3      clock_split            BUFx12f_L  195.1, 191.4   clock_trunk  342 um, 64% on M7  clock_north, clock_pad_registers_0, clock_pad_u_sched_3, clock_south
4      clock_north            BUFx12f_L  195.1, 284.6   clock_trunk  98 um, 96% on M7   clock_branch_u_slice2, clock_branch_u_slice3
4      clock_pad_registers_0  BUFx2_L    315.0, 182.0   clock_trunk  0.1 um             clock_pad_registers_1
4      clock_pad_u_sched_3    BUFx2_L    238.9, 149.0   clock_trunk  0.1 um             clock_pad_u_sched_4
4      clock_south            BUFx12f_L  195.1, 98.3    clock_trunk  98 um, 96% on M7   clock_branch_u_slice0, clock_branch_u_slice1
5      clock_branch_u_slice0  BUFx12f_L  192.7, 51.6    clock_trunk  1.6 um             u_slice0/clk
5      clock_branch_u_slice1  BUFx12f_L  192.7, 145.0   clock_trunk  1.9 um             u_slice1/clk
5      clock_branch_u_slice2  BUFx12f_L  192.7, 237.9   clock_trunk  1.6 um             u_slice2/clk
5      clock_branch_u_slice3  BUFx12f_L  192.7, 331.3   clock_trunk  1.8 um             u_slice3/clk
5      clock_pad_registers_1  BUFx2_L    315.3, 182.0   clock_trunk  0.1 um             clock_pad_registers_2
5      clock_pad_u_sched_4    BUFx2_L    239.2, 149.0   clock_trunk  0.1 um             clock_pad_u_sched_5
6      clock_pad_registers_2  BUFx2_L    315.5, 182.0   clock_trunk  0.8 um             clock_registers
6      clock_pad_u_sched_5    BUFx2_L    239.5, 149.0   clock_trunk  1.2 um             clock_pad_u_sched_6
7      clock_pad_u_sched_6    BUFx2_L    238.6, 149.3   clock_trunk  0.1 um             clock_pad_u_sched_7
7      clock_registers        BUFx12f_L  315.1, 181.7   -            114 um, 98% on M7  2 buffers of the top's tree
8      clock_pad_u_sched_7    BUFx2_L    238.9, 149.3   clock_trunk  0.1 um             clock_branch_u_sched
9      clock_branch_u_sched   BUFx12f_L  239.2, 149.3   clock_trunk  1.9 um             u_sched/clk
=====  =====================  =========  =============  ===========  =================  ====================================================================

Depth counts the cells from the pin. The net from the pin to
``clock_trunk_1`` is restricted to M7 but carries no rule, because the trunk
script gives the rule only to the nets that its own buffers drive.

Partition trees
---------------

Each partition's tree is built by the tree builder from the partition's
clock pin, with ``BUFx12f`` at the root and ``BUFx4`` to ``BUFx12f`` below it,
at a target skew of 10 ps. The slice's clock gates (``fas_clock_gate``) sit
in its tree and may be sized but not copied. The scheduler has no clock gate.
The top's own tree below ``clock_registers`` is built the same way at a
target of 30 ps. The counters ECO of release 1.1 put its 272 new flops on
that tree without moving a 1.0 cell: the eight pulse flops on the leaf of
their plane's output flops, and the other 264 on seven new ``BUFx12f`` leaf
buffers behind one new branch buffer, which hangs on the net above the
nearest leaf of the slave. The top's tree thus has 143 buffers and 119 leaf
drivers, against 135 and 112 in 1.0. Levels count the buffers and gates from the partition's pin,
or from the register root for the top, to a flop. Fanout counts the flops on
each leaf driver.

Printed by ``scripts/clock_report.py --section trees`` from signoff-04.

==========================  =====  ======  =======  ================================================================  =====  ============  =====================
Tree                        Flops  Levels  Buffers  By cell                                                           Gates  Leaf drivers  Fanout min, mean, max
==========================  =====  ======  =======  ================================================================  =====  ============  =====================
slice                       7491   7 to 8  370      BUFx6f 231, BUFx12f 100, BUFx8 34, BUFx4 5                        29     290           1, 25.8, 45
scheduler                   3322   4       105      BUFx12f 103, BUFx8 1, BUFx6f 1                                    0      80            20, 41.5, 48
top, below clock_registers  4413   4       143      BUFx12f 105, BUFx6f 12, BUFx16f 11, BUFx24 7, 8 in 4 other sizes  0      119           3, 37.1, 48
==========================  =====  ======  =======  ================================================================  =====  ============  =====================

The tree builder would give the SRAMs a tree of their own, which arrives well
apart from the flops, so the flow takes their clock pins off the tree first.
After the tree is built, each SRAM clock pin gets a ``BUFx12f`` of its own
beside it, fed from the net that feeds the flop leaf buffer nearest to the
pin. The SRAM pin then sits at the same depth as the flops of that part of
the tree. A macro clock pin loads as much as some 40 flops, hence the
separate buffer. The slice's four pins lie at the north end of the SRAM row,
and the two-port macros of the scheduler have a read and a write clock each.

Printed by ``scripts/clock_report.py --section srams`` from signoff-04.

=========  ====================================  ===========  ==========  =============  ============  ==================
Level      SRAM clock pin                        Pin at, um   Own buffer  Buffer at, um  Buffer level  Fed from
=========  ====================================  ===========  ==========  =============  ============  ==================
slice      u_bank_even.u_frame.u_high/clk        64.1, 86.7   BUFx12f_SL  64.0, 87.8     7             clkbuf_5_4__f_clk
slice      u_bank_even.u_frame.u_low/clk         76.1, 86.7   BUFx12f_SL  76.1, 87.8     7             clkbuf_5_4__f_clk
slice      u_bank_odd.u_frame.u_high/clk         109.5, 86.7  BUFx12f_SL  110.1, 87.8    7             clkbuf_5_18__f_clk
slice      u_bank_odd.u_frame.u_low/clk          121.6, 86.7  BUFx12f_SL  121.6, 87.8    7             clkbuf_5_18__f_clk
scheduler  g_bank[0].u_bank.u_sram.u_macro/rclk  32.9, 79.5   BUFx12f_L   34.0, 79.7     4             clkbuf_3_3__f_clk
scheduler  g_bank[0].u_bank.u_sram.u_macro/wclk  32.9, 79.4   BUFx12f_L   34.0, 79.4     4             clkbuf_3_3__f_clk
scheduler  g_bank[1].u_bank.u_sram.u_macro/rclk  40.9, 79.5   BUFx12f_L   38.8, 79.7     4             clkbuf_3_6__f_clk
scheduler  g_bank[1].u_bank.u_sram.u_macro/wclk  40.9, 79.4   BUFx12f_L   38.8, 79.4     4             clkbuf_3_6__f_clk
scheduler  g_bank[2].u_bank.u_sram.u_macro/rclk  32.9, 32.9   BUFx12f_L   34.0, 33.2     4             clkbuf_3_1__f_clk
scheduler  g_bank[2].u_bank.u_sram.u_macro/wclk  32.9, 32.8   BUFx12f_L   34.0, 32.4     4             clkbuf_3_1__f_clk
scheduler  g_bank[3].u_bank.u_sram.u_macro/rclk  40.9, 32.9   BUFx12f_L   38.8, 32.9     4             clkbuf_3_1__f_clk
scheduler  g_bank[3].u_bank.u_sram.u_macro/wclk  40.9, 32.8   BUFx12f_L   38.8, 32.7     4             clkbuf_3_1__f_clk
scheduler  u_seq.u_sram.u_macro/rclk             57.6, 79.0   BUFx12f_L   58.8, 79.4     4             clkbuf_3_6__f_clk
scheduler  u_seq.u_sram.u_macro/wclk             57.6, 78.9   BUFx12f_L   58.8, 78.8     4             clkbuf_3_6__f_clk
=========  ====================================  ===========  ==========  =============  ============  ==================

Insertion and skew
------------------

Insertion is measured flat through both levels with the extracted parasitics
of every level, from the ``clk`` pin to every flop and SRAM clock pin, and
without derates. Min is the earliest early arrival and max the latest late
arrival of a group. Mean is the mean of each sink's midpoint, and skew is max
minus min within the group. The last column is the part below the
partition's own clock pin. The row ``all`` holds the flat skew over every
sink, which the specification limits to 100 ps, and the largest insertion,
which it limits to 595 ps.

Printed by ``scripts/clock_report.py --section insertion`` from flat-04.

===========  =====  =======  ========  =======  ========  =================
SS, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   370      389       419      49        174 to 218
u_slice1     7491   370      389       419      49        175 to 218
u_slice2     7491   357      376       406      49        174 to 218
u_slice3     7491   357      377       406      49        175 to 218
u_sched      3322   381      394       412      31        117 to 140
slice_srams  16     365      387       407      42        183 to 207
sched_srams  10     393      404       415      22        130 to 143
top          4413   396      415       431      35        -
all          37725  357                431      74
===========  =====  =======  ========  =======  ========  =================

===========  =====  =======  ========  =======  ========  =================
TT, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   284      298       325      41        137 to 173
u_slice1     7491   285      299       325      40        137 to 174
u_slice2     7491   272      286       312      40        137 to 173
u_slice3     7491   272      286       313      41        137 to 174
u_sched      3322   285      295       308      23        88 to 105
slice_srams  16     278      297       315      37        143 to 163
sched_srams  10     295      303       311      16        98 to 108
top          4413   299      314       328      29        -
all          37725  272                328      56
===========  =====  =======  ========  =======  ========  =================

===========  =====  =======  ========  =======  ========  =================
FF, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   237      249       274      37        116 to 150
u_slice1     7491   237      249       274      37        116 to 150
u_slice2     7491   225      238       262      37        116 to 150
u_slice3     7491   225      238       263      38        116 to 150
u_sched      3322   231      239       250      19        72 to 86
slice_srams  16     232      248       264      32        122 to 140
sched_srams  10     240      245       252      12        81 to 88
top          4413   244      257       270      26        -
all          37725  225                274      49
===========  =====  =======  ========  =======  ========  =================

At SS the largest insertion is 431 ps and the flat skew 74 ps, which leaves
164 ps and 26 ps to the limits (429 and 72 ps in release 1.0; only the
top's group moved, by 2 ps, when the counters ECO added its flops). Most of the skew is the slices' own trees
(44 ps below their pins, over the first share of 30 ps; the specification's
clocking section gives the slice tree 45 ps since run route-10). The rest
comes from the group means, which lie between 376 and 415 ps. The top's
balance, made at placement, had put every group within 13 ps at SS. After
routing, ``u_slice2`` and ``u_slice3`` (on ``clock_north``) arrive 13 ps
earlier than ``u_slice0`` and ``u_slice1`` (on ``clock_south``), and the
top's own registers latest. The partitions' own
trees are the same in every copy, so the difference lies in the top's
routing of the two halves of the trunk.

Power
-----

The sign-off power check splits power into the groups of the timer's power
report, so the clock network's share is read from its figures. It runs at
TT in mode ``func``, with the activity of the bench's workload on the final
netlist and extracted parasitics. The clock network group holds the clock
buffers, pads and gates with the switching power of the nets they drive,
wire and clock pin load included. The internal power of the flops counts as
sequential and that of the SRAM clock pins with the macros. The top's run
counts each partition with the power of its own run, so the block's row adds
four slices, the scheduler and the top's own cells.

Printed by ``scripts/clock_report.py --section power`` from signoff-04.

=========  ======  =================  =========  =========  ===========
Level      Copies  Clock network, mW  Level, mW  SRAMs, mW  Clock share
=========  ======  =================  =========  =========  ===========
slice      4       2.01               35.4       25.9       5.7%
scheduler  1       1.60               40.0       33.5       4.0%
top's own  1       2.30               16.6       0.0        13.8%
block              11.93              198.2      137.1      6.0%
=========  ======  =================  =========  =========  ===========

Without the SRAMs the block draws 61.0 mW, of which the clock network takes 19.5%.

The SRAM column is sign-off's macro group, which adds the specification's
estimate for each macro to what its typical-only Liberty view gives, so it is
an estimate.

Rebalancing the trunk
---------------------

The pads are not fixed in the flow. At the clock tree stage of the top,
``flow/fas_top/clock_trunk.tcl`` reads each partition's insertion from the
minimum and maximum clock tree path arcs on its ``clk`` pin in the
partition's SS view, at a 20 ps slew on the pin, and takes their midpoint.
It adds that to the arrival at the partition's pin and compares it with the
mean arrival at the top's registers. The latest group is the target, and each
earlier branch gets pads of about 18 ps each until it lies within half a pad
of the target. So when a partition's timing view changes, for example after
an ECO on its tree, the pads must be computed again:

1. Build the partition's views again from its routed layout
   (``make -f tools/tools.mk views-fas_slice`` or ``views-fas_sched``).
2. Run ``make layout``, which reruns each stage of the top whose inputs
   changed, the sign-off timing of the routed top and its hold ECO
   included. The views count among the inputs of the top's floorplan and
   clock tree stages, and placement runs again only when the floorplan's DEF
   differs, which a new LEF (outline or pins) causes. The clock tree stage
   then builds the trunk and its pads afresh.
3. Read the balance in ``build/fas_top/logs/cts.log``. The lines
   ``Clock trunk: round N`` give each group's arrival at SS before and after
   each round of pads, and the last lines the SS and FF arrivals. The script
   stops with an error if the branches are not balanced after 12 rounds.
4. Time the design flat (``make flat-timing``) and check the limits
   (``make flat-clock``), since the balance is made on placement estimates
   and routing moves it by some 10 ps, as above.
5. Print these tables again (below) and record the run.

Because the target is the latest group, a slower partition tree delays every
other group with it, and the insertion limit of 595 ps then bounds how much
slower it may become.

Printing the tables
-------------------

``scripts/clock_report.py`` prints every table above. It runs three OpenROAD
sessions on four threads with ``flow/common/clock_report.tcl``, one for each
level's final DEF (the top's ``8_counters.def`` in release 1.1, ``7_eco.def`` with
``RELEASE=1.0``) and the kit's LEF (with the partitions' LEF for the
top), and walks the clock net from the ``clk`` port through buffers and gates.
It reads the DEF because the installed OpenROAD does not read the routed
databases' newer schema. Insertion comes from ``build/flat/CORNER_func/clock.txt``
and power from ``build/signoff/LEVEL/report.json``. The script stops with an
error when an input is missing or a line cannot be read, and when the trees in
the layouts reach a different number of flops or SRAM pins than flat timing
counts. With ``scripts/clock_report.mk`` included in the Makefile::

    make clock-report CLOCK_LAYOUT_RUN=signoff-04 \
      CLOCK_FLAT_RUN=flat-04 CLOCK_SIGNOFF_RUN=signoff-04

writes every table to ``build/clock_report/tables.rst``, and
``--section trunk`` (or ``trees``, ``srams``, ``insertion``, ``power``) prints
one of them.
