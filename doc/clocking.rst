FAS clock distribution report
=============================

The FAS has one clock, ``clk``, which enters at the south edge of the top.
The top carries it on M7 through a scripted trunk to a split near the middle
of the die, and from there over matched branches to the clock pins of the
five partitions and to the roots of two trees for the top's own 4,413
registers. Each partition builds its own tree below its pin, and the SRAM
clock pins hang on those trees at the same depth as the flops. Because the
top sees each partition only through its timing view, it balances every
branch against the insertion that the view gives for the partition's own
tree, so that the partitions' groups of registers have the same mean
arrival, and the top's own registers are balanced one pad later.

The figures are those of release 2.1 (the narrow outline with spare cells),
from the layouts of run spare-01, which the record run signoff-08 signed off
and timed flat in flat-06. Where the text compares them with release 2.0,
its figures come from signoff-06 and, for flat timing, from flat-05, and
those of release 1.1 from signoff-04 and flat-04. Every table here is
printed by ``scripts/clock_report.py``, and the line above each table names
the section and the runs. The last section tells how to print them again for
a new build.

Release 2.3 lays every level out again with the same scripts, in the same
outline and with the same trunk, so the structure below stands, but its
figures move. Flat timing of 2.3 gives insertion of 385 to 451 ps at SS and
242 to 284 ps at FF, a flat skew of 65, 49 and 42 ps at SS, TT and FF, and
a mean latency of the top's registers of 428 ps at SS, with ``u_slice2``
and ``u_slice3`` 13 ps before ``u_slice0`` and ``u_slice1`` on average
(flat-08). The tables of 2.3, printed by the script below from the 2.3
build, are in ``runs/clock-report-2.3.rst``.

Release 2.4 lays the scheduler and the top out again; the slice is 2.3's.
Its scheduler is one row taller, and the global router then took the
split's net round the scheduler's south end with 43 um of M2, which gave up
to 427 ps of slew at the eastern root's pad at SS (run credit-02). In 2.4
that one net may therefore use M6 as well as M7 (``split_layers``), and the
other trunk nets keep M7 alone. Its pads then see 85 to 164 ps at global
routing, and the balance places 19 pads (16 in 2.3). Flat timing of 2.4
gives insertion of 399 to 459 ps at SS and 252 to 293 ps at FF, a flat skew
of 60, 48 and 41 ps at SS, TT and FF, and a mean latency of the top's
registers of 444 ps at SS (flat-10). Its tables are in
``runs/clock-report-2.4.rst``.

Release 2.2 changes one leaf. Its status flag, a spare scan flop, joins the
leaf of ``write_pending`` in the tree of the top's west registers, which
keeps every wire of 2.1 and gains a branch to the new sink (run
status-01). The top then has 4,414 registers, and flat timing of 2.2 gives
the insertion and skew of 2.1 to the picosecond (flat-07), so the tables
below stand for both releases.

Trunk
-----

The clock pin lies on an M7 track under the 9.7 um channel between the slice
column (east edge at x = 192.1 um) and the scheduler. The pin plan puts it
on the channel's middle track, but the power grid has an M7 ``VDD`` strap
there (x = 196.944 um), so the flow moves the pin to the nearest M7 track
that is two tracks clear of every strap in the channel, at x = 196.496 um
(run narrow-02). In release 1.1 the pin was at x = 195.088 um under a 6 um
channel. From the pin the trunk runs north along the channel in stages of
60 um to the split at (196.5, 191.4) um, midway between the clock pins of
``u_slice1`` and ``u_slice2``. The split drives a sub-split midway between
each pair of slices, the scheduler's branch and the two register roots. The
sub-splits drive one branch buffer beside each slice's clock pin on the
slice's east edge, and the scheduler's branch buffer stands beside its clock
pin in the middle of its south edge.

The top's registers hang below two roots. ``clock_registers``, east of the
scheduler at mid-height, takes the 3,326 registers east of the scheduler's
east edge (3,325 in 2.0). ``clock_registers_west``, just south of the
scheduler, takes the 1,087 registers west of that edge (1,088), among them
the pipeline flops in the channel and the register slave south of the
scheduler. With a single root east of the scheduler, as first built, those
registers were reached only round the scheduler's south end. Each root is
placed near the mean location of its registers' clock pins, and the tree
builder makes a tree below it for those registers alone.

Every trunk net except the two roots' carries the ``clock_trunk`` rule
(twice the width and twice the spacing) and may use M7 only for its long
runs. The split's net runs south down the channel on M7, turns east on M6
below the scheduler's south end, past the pads of the western root and of
the scheduler's branch, and runs north on M7 again east of the scheduler to
the eastern root. At 405 um it is the longest net of the trunk, and 78% of
it is on M7 (413 um and 78% in 2.0, 342 um and 64% in 1.1).

The pads are ``BUFx2`` cells that the balance step adds in front of a branch
buffer or a register root (see below), and they stand beside it. Because
the branches to the scheduler and to the eastern root run round the 152 um
scheduler on the layers below M7, they were routed 20 to 50 ps later than the
placement's estimate, which prices the trunk on M7, so the narrow top's
balance reads global routes instead. It also balances the top's two register
groups one pad (18 ps at SS) later than the partitions. Balanced level with
the partitions, the top's registers, which the port budgets count from, arrived
10 to 18 ps before the partitions' flops, and hold repair took 8.84% of the
top's cell area against 7.68% with the extra pad (narrow-02, both before the
hold ECO).

In the first 2.1 tops, reading the global routes again after every round of
pads moved branches that got no pad by up to 25 ps, more than a pad, and
left ``u_slice2`` and ``u_slice3`` 24 ps after the other slices. The 2.1 top
therefore reads the global routes once, for each group's difference from
the placement's estimate, and runs the rounds on the corrected estimate
(run spare-01). On those routes the slices lie within 5 ps of each other
(426.5 to 431.1 ps at SS) and the scheduler at 432.5 ps. The top's
registers stand 29 to 34 ps after the slices, not the 18 ps of the lead,
because their branch, which takes the lead's pads, was read 44.7 ps later
on the routes than on the estimate. The balance placed 19 pads in all (17
in 2.0), where 1.1 had 3 on the register root and 5 on the scheduler's
branch.

Printed by ``scripts/clock_report.py --section trunk`` from the layouts of
spare-01 (signoff-08).

Clock pin ``clk`` on M7 at (196.5, 0.0) um, split at (196.5, 191.4) um, pads: 4 on registers, 7 on registers_west, 4 on u_sched, 2 on u_slice2, 2 on u_slice3.

=====  ===========================  =========  =============  ===========  =================  =================================================================================================
Depth  Buffer                       Cell       At (x, y), um  Rule         Routed             Drives
=====  ===========================  =========  =============  ===========  =================  =================================================================================================
0      clk                          -          pin            -            71 um, 100% on M7  clock_trunk_1
1      clock_trunk_1                BUFx12f_L  196.5, 71.3    clock_trunk  61 um, 98% on M7   clock_trunk_0
2      clock_trunk_0                BUFx12f_L  196.5, 131.5   clock_trunk  61 um, 98% on M7   clock_split
3      clock_split                  BUFx12f_L  196.5, 191.4   clock_trunk  405 um, 78% on M7  clock_north, clock_pad_registers_0, clock_pad_registers_west_4, clock_pad_u_sched_11, clock_south
4      clock_north                  BUFx12f_L  196.5, 284.6   clock_trunk  99 um, 95% on M7   clock_pad_u_slice2_15, clock_pad_u_slice3_17
4      clock_pad_registers_0        BUFx2_L    280.6, 192.0   clock_trunk  0.1 um             clock_pad_registers_1
4      clock_pad_registers_west_4   BUFx2_L    211.4, 112.6   clock_trunk  0.1 um             clock_pad_registers_west_5
4      clock_pad_u_sched_11         BUFx2_L    224.2, 114.2   clock_trunk  0.1 um             clock_pad_u_sched_12
4      clock_south                  BUFx12f_L  196.5, 98.3    clock_trunk  99 um, 94% on M7   clock_branch_u_slice0, clock_branch_u_slice1
5      clock_branch_u_slice0        BUFx12f_L  192.7, 51.6    clock_trunk  1.6 um             u_slice0/clk
5      clock_branch_u_slice1        BUFx12f_L  192.7, 144.7   clock_trunk  1.6 um             u_slice1/clk
5      clock_pad_registers_1        BUFx2_L    280.9, 192.0   clock_trunk  0.3 um             clock_pad_registers_2
5      clock_pad_registers_west_5   BUFx2_L    211.6, 112.6   clock_trunk  0.5 um             clock_pad_registers_west_6
5      clock_pad_u_sched_12         BUFx2_L    224.4, 114.2   clock_trunk  1.1 um             clock_pad_u_sched_13
5      clock_pad_u_slice2_15        BUFx2_L    192.7, 237.9   clock_trunk  0.1 um             clock_pad_u_slice2_16
5      clock_pad_u_slice3_17        BUFx2_L    192.7, 331.6   clock_trunk  0.1 um             clock_pad_u_slice3_18
6      clock_pad_registers_2        BUFx2_L    281.0, 192.2   clock_trunk  0.2 um             clock_pad_registers_3
6      clock_pad_registers_west_6   BUFx2_L    211.5, 112.9   clock_trunk  0.1 um             clock_pad_registers_west_7
6      clock_pad_u_sched_13         BUFx2_L    223.7, 114.5   clock_trunk  0.1 um             clock_pad_u_sched_14
6      clock_pad_u_slice2_16        BUFx2_L    193.0, 237.9   clock_trunk  0.6 um             clock_branch_u_slice2
6      clock_pad_u_slice3_18        BUFx2_L    193.0, 331.6   clock_trunk  0.6 um             clock_branch_u_slice3
7      clock_branch_u_slice2        BUFx12f_L  192.7, 237.6   clock_trunk  1.9 um             u_slice2/clk
7      clock_branch_u_slice3        BUFx12f_L  192.7, 331.3   clock_trunk  1.8 um             u_slice3/clk
7      clock_pad_registers_3        BUFx2_L    281.2, 192.0   clock_trunk  0.7 um             clock_registers
7      clock_pad_registers_west_7   BUFx2_L    211.7, 112.9   clock_trunk  0.3 um             clock_pad_registers_west_8
7      clock_pad_u_sched_14         BUFx2_L    224.0, 114.5   clock_trunk  0.1 um             clock_branch_u_sched
8      clock_branch_u_sched         BUFx12f_L  224.3, 114.5   clock_trunk  1.7 um             u_sched/clk
8      clock_pad_registers_west_8   BUFx2_L    211.8, 113.1   clock_trunk  0.2 um             clock_pad_registers_west_9
8      clock_registers              BUFx12f_L  280.9, 191.7   -            158 um, 99% on M7  2 buffers of the top's tree
9      clock_pad_registers_west_9   BUFx2_L    212.0, 112.9   clock_trunk  0.1 um             clock_pad_registers_west_10
10     clock_pad_registers_west_10  BUFx2_L    212.3, 112.9   clock_trunk  0.9 um             clock_registers_west
11     clock_registers_west         BUFx12f_L  211.9, 112.6   -            63 um, 74% on M7   1 buffers of the top's tree
=====  ===========================  =========  =============  ===========  =================  =================================================================================================

Depth counts the cells from the pin. The net from the pin to
``clock_trunk_1`` is restricted to M7 but carries no rule, because the trunk
script gives the rule only to the nets that its own buffers drive.

Partition trees
---------------

Each partition's tree is built by the tree builder from the partition's
clock pin, with ``BUFx12f`` at the root and ``BUFx4`` to ``BUFx12f`` below it,
at a target skew of 10 ps. The slice's clock gates (``fas_clock_gate``) sit
in its tree and may be sized but not copied. The scheduler has no clock gate.
The top's two trees below its register roots are built at a target of 30 ps.
Levels count the buffers and gates from the partition's pin, or from the
register root for the top, to a flop. Fanout counts the flops on each leaf
driver.

The narrow scheduler keeps the netlist and the 3,322 flops of 1.1 in an
outline 152 um tall. Its tree still has four levels, but 161 buffers and 136
leaf drivers with 24.4 flops each on average, against 105, 80 and 41.5 in
1.1, and the 2.1 layout has the same counts. Read alone, the tree is some 20
ps slower, since the clock pin on the south edge now feeds the whole column.
Its insertion at SS without derates is 150.7 to 180.4 ps against 131.4 to
157.6 ps (sched-narrow-01), and the latest pins are the register files'.

Release 2.0 builds the top in one flow from the sources with the counters,
so the counters' 272 registers are placed and clocked like the others, and
2.1 does the same with the version cells. In 2.1 the two trees have three
levels, and 144 buffers and 126 leaf drivers between them, against 216 and
196 in 2.0, and the single tree of 1.1 had four levels, 143 buffers and 119
leaf drivers. The 2.1 slice, laid out again with its spares, has 488 tree
buffers and 386 leaf drivers against 370 and 290 in 2.0.

Printed by ``scripts/clock_report.py --section trees`` from spare-01
(signoff-08).

===============================  =====  ======  =======  =============================================================  =====  ============  =====================
Tree                             Flops  Levels  Buffers  By cell                                                        Gates  Leaf drivers  Fanout min, mean, max
===============================  =====  ======  =======  =============================================================  =====  ============  =====================
slice                            7491   7 to 8  488      BUFx6f 270, BUFx8 135, BUFx12f 57, BUFx4 26                    29     386           1, 19.4, 37
scheduler                        3322   4       161      BUFx6f 135, BUFx12f 24, BUFx8 2                                0      136           7, 24.4, 35
top, below clock_registers       3326   3       100      BUFx12 76, BUFx24 8, BUFx16f 7, BUFx12f 6, 3 in 2 other sizes  0      89            11, 37.4, 42
top, below clock_registers_west  1087   3       44       BUFx10 28, BUFx16f 4, BUFx24 4, BUFx12f 3, 5 in 3 other sizes  0      37            2, 29.4, 47
===============================  =====  ======  =======  =============================================================  =====  ============  =====================

The tree builder would give the SRAMs a tree of their own, which arrives well
apart from the flops, so the flow takes their clock pins off the tree first.
After the tree is built, each SRAM clock pin gets a ``BUFx12f`` of its own
beside it, fed from the net that feeds the flop leaf buffer nearest to the
pin. The SRAM pin then sits at the same depth as the flops of that part of
the tree. A macro clock pin loads as much as some 40 flops, hence the
separate buffer. The slice's four pins lie at the north end of the SRAM row,
and the two-port macros of the scheduler have a read and a write clock each.

Printed by ``scripts/clock_report.py --section srams`` from spare-01
(signoff-08).

=========  ====================================  ===========  ==========  =============  ============  =================
Level      SRAM clock pin                        Pin at, um   Own buffer  Buffer at, um  Buffer level  Fed from
=========  ====================================  ===========  ==========  =============  ============  =================
slice      u_bank_even.u_frame.u_high/clk        64.1, 86.7   BUFx12f_SL  64.1, 88.3     7             clkbuf_5_0__f_clk
slice      u_bank_even.u_frame.u_low/clk         76.1, 86.7   BUFx12f_SL  76.1, 87.8     7             clkbuf_5_0__f_clk
slice      u_bank_odd.u_frame.u_high/clk         109.5, 86.7  BUFx12f_SL  109.4, 87.8    7             clkbuf_5_9__f_clk
slice      u_bank_odd.u_frame.u_low/clk          121.6, 86.7  BUFx12f_SL  121.4, 87.8    7             clkbuf_5_9__f_clk
scheduler  g_bank[0].u_bank.u_sram.u_macro/rclk  27.5, 85.4   BUFx12f_L   28.6, 85.6     4             clkbuf_3_0__f_clk
scheduler  g_bank[0].u_bank.u_sram.u_macro/wclk  27.5, 85.2   BUFx12f_L   28.6, 85.0     4             clkbuf_3_0__f_clk
scheduler  g_bank[1].u_bank.u_sram.u_macro/rclk  35.5, 85.4   BUFx12f_L   33.4, 85.3     4             clkbuf_3_0__f_clk
scheduler  g_bank[1].u_bank.u_sram.u_macro/wclk  35.5, 85.2   BUFx12f_L   33.4, 85.0     4             clkbuf_3_0__f_clk
scheduler  g_bank[2].u_bank.u_sram.u_macro/rclk  27.5, 120.1  BUFx12f_L   28.6, 120.2    4             clkbuf_3_6__f_clk
scheduler  g_bank[2].u_bank.u_sram.u_macro/wclk  27.5, 119.9  BUFx12f_L   28.6, 119.9    4             clkbuf_3_6__f_clk
scheduler  g_bank[3].u_bank.u_sram.u_macro/rclk  35.5, 120.1  BUFx12f_L   33.4, 120.2    4             clkbuf_3_6__f_clk
scheduler  g_bank[3].u_bank.u_sram.u_macro/wclk  35.5, 119.9  BUFx12f_L   33.4, 119.9    4             clkbuf_3_6__f_clk
scheduler  u_seq.u_sram.u_macro/rclk             35.5, 148.7  BUFx12f_L   33.4, 149.0    4             clkbuf_3_6__f_clk
scheduler  u_seq.u_sram.u_macro/wclk             35.5, 148.6  BUFx12f_L   33.4, 148.2    4             clkbuf_3_6__f_clk
=========  ====================================  ===========  ==========  =============  ============  =================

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

Printed by ``scripts/clock_report.py --section insertion`` from flat-06.

===========  =====  =======  ========  =======  ========  =================
SS, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   400      418       445      45        188 to 226
u_slice1     7491   400      418       445      45        188 to 226
u_slice2     7491   408      427       454      46        188 to 226
u_slice3     7491   407      426       454      47        188 to 226
u_sched      3322   411      424       444      33        130 to 154
slice_srams  16     405      421       438      33        193 to 211
sched_srams  10     424      435       445      21        144 to 156
top          4413   427      444       464      37        -
all          37725  400                464      64
===========  =====  =======  ========  =======  ========  =================

===========  =====  =======  ========  =======  ========  =================
TT, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   313      325       347      34        149 to 178
u_slice1     7491   313      326       347      34        149 to 178
u_slice2     7491   311      324       346      35        149 to 179
u_slice3     7491   311      324       346      35        149 to 179
u_sched      3322   314      325       340      26        98 to 118
slice_srams  16     315      324       333      18        153 to 164
sched_srams  10     327      334       342      15        111 to 120
top          4413   330      342       352      22        -
all          37725  311                352      41
===========  =====  =======  ========  =======  ========  =================

===========  =====  =======  ========  =======  ========  =================
FF, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   264      275       293      29        127 to 153
u_slice1     7491   264      275       293      29        127 to 153
u_slice2     7491   257      269       287      30        127 to 153
u_slice3     7491   257      268       287      30        127 to 153
u_sched      3322   259      268       282      23        79 to 98
slice_srams  16     262      271       280      18        132 to 139
sched_srams  10     271      277       283      12        92 to 100
top          4413   269      284       293      24        -
all          37725  257                293      36
===========  =====  =======  ========  =======  ========  =================

At SS the largest insertion is 464 ps and the flat skew 64 ps, which leaves
131 ps and 36 ps to the limits. In 2.0 they were 451 ps and 58 ps, with
144 ps and 42 ps to spare, and in 1.1 431 ps and 74 ps. At TT and FF the
flat skew is 41 ps and 36 ps (44 ps and 45 ps in 2.0). The slices' own
trees spread their flops over 38 ps below their pins at SS (188 to 226 ps,
44 ps in 2.0), inside the 45 ps that the specification's clocking section
gives the slice tree. The scheduler takes 130 to 154 ps below its pin
against 129 to 156 ps in 2.0.

The rest of the skew comes from the group means. Those of the partitions'
flop groups lie between 418 and 427 ps at SS, within 9 ps (15 ps in 2.0).
The top's registers (mean 444 ps) arrive 17 to 26 ps after the slices'
flops and 20 ps after the scheduler's, where in 2.0 they came 5 to 13 ps
after the slices and 2 ps before the scheduler. They are now the latest
group, and the flat skew at SS runs from the earliest flops of ``u_slice0``
and ``u_slice1`` (400 ps) to the latest of the top's registers (464 ps).
Flat on the extracted layout they stand less far behind the slices than
the 29 to 34 ps that the balance read on the global routes (spare-01).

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

Printed by ``scripts/clock_report.py --section power`` from signoff-08.

=========  ======  =================  =========  =========  ===========
Level      Copies  Clock network, mW  Level, mW  SRAMs, mW  Clock share
=========  ======  =================  =========  =========  ===========
slice      4       2.02               35.3       25.9       5.7%
scheduler  1       1.55               40.0       33.5       3.9%
top's own  1       2.26               16.6       0.0        13.6%
block              11.91              198.0      137.2      6.0%
=========  ======  =================  =========  =========  ===========

Without the SRAMs the block draws 60.8 mW, of which the clock network takes 19.6%.

Against 2.0 (signoff-06), the slice's clock network draws 2.02 mW instead
of 2.01 mW, the scheduler's 1.55 mW as before and the top's own 2.26 mW
instead of 2.21 mW, and the clock network's share of the block stays at
6.0%. The SRAM column is sign-off's macro group, which adds the
specification's estimate for each macro to what its typical-only Liberty
view gives, so it is an estimate.

Rebalancing the trunk
---------------------

The pads are not fixed in the flow. At the clock tree stage of the top,
``flow/fas_top/clock_trunk.tcl`` reads each partition's insertion from the
minimum and maximum clock tree path arcs on its ``clk`` pin in the
partition's SS view, at a 20 ps slew on the pin, and takes their midpoint.
It adds that to the arrival at the partition's pin and compares it with the
mean arrival at each group of the top's registers. The latest group before
padding is the target, and each earlier branch gets pads of about 18 ps each
until it lies within half a pad of the target. Three settings in
``flow/fas_top_narrow/settings.tcl`` shape the narrow top's trunk, and the
2.1 top takes them with a fourth from ``flow/fas_top_spare/settings.tcl``:

* ``registers_west_of_scheduler`` gives the registers west of the
  scheduler's east edge a root of their own.
* ``balance_on_global_routes`` reads the arrivals on global routes rather
  than on the placement's estimate.
* ``register_lead`` (18 ps) aims the top's register groups that much after
  the target.
* ``balance_calibrated_once`` (2.1) reads the global routes once, for each
  group's difference from the placement's estimate, and runs the rounds on
  the corrected estimate.

The 1.0 top, on which release 1.1 builds, takes none of them. When a
partition's timing view changes, for example after an ECO on its tree, the
pads must be computed again:

1. Build the partition's views again from its routed layout
   (``make -f tools/tools.mk THREADS=8 views-fas_slice_spare`` or
   ``views-fas_sched_spare`` for 2.1, ``views-fas_slice`` or
   ``views-fas_sched_narrow`` for 2.0).
2. Run ``make THREADS=8 layout``, which reruns each stage of the top whose
   inputs changed, the sign-off timing of the routed top and its hold ECO
   included. The views count among the inputs of the top's floorplan and
   clock tree stages, and placement runs again only when the floorplan's DEF
   differs, which a new LEF (outline or pins) causes. The clock tree stage
   then builds the trunk and its pads afresh.
3. Read the balance in ``build/fas_top_spare/logs/cts.log``
   (``build/fas_top_narrow`` for 2.0). The lines
   ``Clock trunk: round N`` give each group's arrival at SS before and after
   each round of pads, and the last lines the SS and FF arrivals and the
   number of pads. The script stops with an error if the branches are not
   balanced after 12 rounds.
4. Time the design flat (``make flat-timing``) and check the limits
   (``make flat-clock``), since the balance is made before detailed routing.
   The flat clock check also holds setup and the hold margin of 10 ps in
   every SS and FF session.
5. Print these tables again (below) and record the run.

Because the target is the latest group, a slower partition tree delays every
other group with it, and the insertion limit of 595 ps then bounds how much
slower it may become.

Printing the tables
-------------------

``scripts/clock_report.py`` prints every table above. It runs three OpenROAD
sessions on four threads with ``flow/common/clock_report.tcl``, one for each
level's final DEF and the kit's LEF (with the partitions' LEF for the top),
and walks the clock net from the ``clk`` port through buffers and gates. It
reads the DEF because the installed OpenROAD does not read the routed
databases' newer schema. Insertion comes from
``build/flat/CORNER_func/clock.txt`` and power from
``build/signoff/LEVEL/report.json``. The Makefile passes the release's top
and partitions' folders to the script. For ``RELEASE=2.1``, the
default, these are the top's ``build/fas_top_spare/7_eco.def``, its sign-off
run ``fas_top_spare`` and the folders ``fas_slice_spare`` and
``fas_sched_spare``. For ``RELEASE=2.0`` they are
``build/fas_top_narrow/7_eco.def``, ``fas_top_narrow`` and the scheduler's
folder ``fas_sched_narrow``. Release 1.1 reads
``8_counters.def`` of ``fas_top_counters`` and 1.0 ``7_eco.def`` of
``fas_top``, both with ``fas_sched``. The script stops with an error when an
input is missing or a line cannot be read, and when the trees in the layouts
reach a different number of flops or SRAM pins than flat timing counts. With
``scripts/clock_report.mk`` included in the Makefile and 2.1 in ``VERSION``::

    make clock-report CLOCK_LAYOUT_RUN=spare-01 \
      CLOCK_FLAT_RUN=flat-06 CLOCK_SIGNOFF_RUN=signoff-08

writes every table to ``build/clock_report/tables.rst``. The script alone,
with the options that the target passes (``make -n clock-report`` shows
them) and ``--section trunk`` (or ``trees``, ``srams``, ``insertion``,
``power``), prints one of them.
