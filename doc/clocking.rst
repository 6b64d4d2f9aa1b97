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

The figures are those of release 2.0 (the narrow outline), from the layouts
of run signoff-06 timed flat in flat-05. Where the text compares them with
release 1.1, its figures come from signoff-04 and signoff-05 and, for flat
timing, from flat-04. Every table here is printed by
``scripts/clock_report.py``, and the line above each table names the section
and the runs. The last section tells how to print them again for a new build.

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
scheduler at mid-height, takes the 3,325 registers east of the scheduler's
east edge. ``clock_registers_west``, just south of the scheduler, takes the
1,088 registers west of that edge, among them the pipeline flops in the
channel and the register slave south of the scheduler. With a single root
east of the scheduler, as first built, those registers were reached only
round the scheduler's south end. Each root is placed near the mean location
of its registers' clock pins, and the tree builder makes a tree below it for
those registers alone.

Every trunk net except the two roots' carries the ``clock_trunk`` rule
(twice the width and twice the spacing) and may use M7 only for its long
runs. The split's net runs south down the channel on M7, turns east on M6
below the scheduler's south end, past the pads of the western root and of
the scheduler's branch, and runs north on M7 again east of the scheduler to
the eastern root. At 413 um it is the longest net of the trunk, and 78% of
it is on M7 (342 um and 64% in 1.1).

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
hold ECO). The balance placed 17 pads in all, where 1.1 had 3 on the
register root and 5 on the scheduler's branch.

Printed by ``scripts/clock_report.py --section trunk`` from signoff-06.

Clock pin ``clk`` on M7 at (196.5, 0.0) um, split at (196.5, 191.4) um, pads: 3 on registers, 6 on registers_west, 4 on u_sched, 2 on u_slice2, 2 on u_slice3.

=====  ==========================  =========  =============  ===========  =================  ================================================================================================
Depth  Buffer                      Cell       At (x, y), um  Rule         Routed             Drives
=====  ==========================  =========  =============  ===========  =================  ================================================================================================
0      clk                         -          pin            -            71 um, 100% on M7  clock_trunk_1
1      clock_trunk_1               BUFx12f_L  196.5, 71.3    clock_trunk  62 um, 98% on M7   clock_trunk_0
2      clock_trunk_0               BUFx12f_L  196.5, 131.5   clock_trunk  61 um, 97% on M7   clock_split
3      clock_split                 BUFx12f_L  196.5, 191.4   clock_trunk  413 um, 78% on M7  clock_north, clock_pad_registers_0, clock_pad_registers_west_3, clock_pad_u_sched_9, clock_south
4      clock_north                 BUFx12f_L  196.5, 284.6   clock_trunk  103 um, 92% on M7  clock_pad_u_slice2_13, clock_pad_u_slice3_15
4      clock_pad_registers_0       BUFx2_L    280.6, 191.2   clock_trunk  0.3 um             clock_pad_registers_1
4      clock_pad_registers_west_3  BUFx2_L    210.8, 112.0   clock_trunk  0.1 um             clock_pad_registers_west_4
4      clock_pad_u_sched_9         BUFx2_L    224.2, 114.2   clock_trunk  0.1 um             clock_pad_u_sched_10
4      clock_south                 BUFx12f_L  196.3, 98.0    clock_trunk  99 um, 94% on M7   clock_branch_u_slice0, clock_branch_u_slice1
5      clock_branch_u_slice0       BUFx12f_L  192.7, 51.6    clock_trunk  1.6 um             u_slice0/clk
5      clock_branch_u_slice1       BUFx12f_L  192.7, 144.7   clock_trunk  1.6 um             u_slice1/clk
5      clock_pad_registers_1       BUFx2_L    280.9, 191.4   clock_trunk  0.1 um             clock_pad_registers_2
5      clock_pad_registers_west_4  BUFx2_L    211.0, 112.0   clock_trunk  0.2 um             clock_pad_registers_west_5
5      clock_pad_u_sched_10        BUFx2_L    224.4, 114.2   clock_trunk  1.1 um             clock_pad_u_sched_11
5      clock_pad_u_slice2_13       BUFx2_L    192.7, 237.6   clock_trunk  0.7 um             clock_pad_u_slice2_14
5      clock_pad_u_slice3_15       BUFx2_L    192.7, 331.6   clock_trunk  0.1 um             clock_pad_u_slice3_16
6      clock_pad_registers_2       BUFx2_L    281.2, 191.4   clock_trunk  0.9 um             clock_registers
6      clock_pad_registers_west_5  BUFx2_L    211.2, 111.8   clock_trunk  0.1 um             clock_pad_registers_west_6
6      clock_pad_u_sched_11        BUFx2_L    223.7, 114.5   clock_trunk  0.1 um             clock_pad_u_sched_12
6      clock_pad_u_slice2_14       BUFx2_L    192.8, 238.1   clock_trunk  0.4 um             clock_branch_u_slice2
6      clock_pad_u_slice3_16       BUFx2_L    193.0, 331.6   clock_trunk  0.6 um             clock_branch_u_slice3
7      clock_branch_u_slice2       BUFx12f_L  192.7, 237.9   clock_trunk  1.6 um             u_slice2/clk
7      clock_branch_u_slice3       BUFx12f_L  192.7, 331.3   clock_trunk  1.8 um             u_slice3/clk
7      clock_pad_registers_west_6  BUFx2_L    211.5, 111.8   clock_trunk  1.1 um             clock_pad_registers_west_7
7      clock_pad_u_sched_12        BUFx2_L    224.0, 114.5   clock_trunk  0.1 um             clock_branch_u_sched
7      clock_registers             BUFx12f_L  280.9, 191.2   -            167 um, 99% on M7  2 buffers of the top's tree
8      clock_branch_u_sched        BUFx12f_L  224.3, 114.5   clock_trunk  1.7 um             u_sched/clk
8      clock_pad_registers_west_7  BUFx2_L    211.1, 112.3   clock_trunk  0.1 um             clock_pad_registers_west_8
9      clock_pad_registers_west_8  BUFx2_L    211.4, 112.3   clock_trunk  0.4 um             clock_registers_west
10     clock_registers_west        BUFx12f_L  211.3, 112.0   -            111 um, 73% on M7  3 buffers of the top's tree
=====  ==========================  =========  =============  ===========  =================  ================================================================================================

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
1.1. Read alone, the tree is some 20 ps slower, since the clock pin on the
south edge now feeds the whole column. Its insertion at SS without derates
is 150.7 to 180.4 ps against 131.4 to 157.6 ps (sched-narrow-01), and the
latest pins are the register files'.

Release 2.0 builds the top in one flow from the sources with the counters,
so the counters' 272 registers are placed and clocked like the others. The
two trees have three levels, and 216 buffers and 196 leaf drivers between
them, where the single tree of 1.1 had four levels, 143 buffers and 119 leaf
drivers.

Printed by ``scripts/clock_report.py --section trees`` from signoff-06.

===============================  =====  ======  =======  ===============================================================  =====  ============  =====================
Tree                             Flops  Levels  Buffers  By cell                                                          Gates  Leaf drivers  Fanout min, mean, max
===============================  =====  ======  =======  ===============================================================  =====  ============  =====================
slice                            7491   7 to 8  370      BUFx6f 231, BUFx12f 100, BUFx8 34, BUFx4 5                       29     290           1, 25.8, 45
scheduler                        3322   4       161      BUFx6f 136, BUFx12f 23, BUFx8 2                                  0      136           7, 24.4, 28
top, below clock_registers       3325   3       163      BUFx6f 137, BUFx12f 11, BUFx10 8, BUFx16f 4, 3 in 2 other sizes  0      152           6, 21.9, 41
top, below clock_registers_west  1088   3       53       BUFx8 37, BUFx12f 5, BUFx10 3, BUFx24 3, 5 in 5 other sizes      0      44            11, 24.7, 30
===============================  =====  ======  =======  ===============================================================  =====  ============  =====================

The tree builder would give the SRAMs a tree of their own, which arrives well
apart from the flops, so the flow takes their clock pins off the tree first.
After the tree is built, each SRAM clock pin gets a ``BUFx12f`` of its own
beside it, fed from the net that feeds the flop leaf buffer nearest to the
pin. The SRAM pin then sits at the same depth as the flops of that part of
the tree. A macro clock pin loads as much as some 40 flops, hence the
separate buffer. The slice's four pins lie at the north end of the SRAM row,
and the two-port macros of the scheduler have a read and a write clock each.

Printed by ``scripts/clock_report.py --section srams`` from signoff-06.

=========  ====================================  ===========  ==========  =============  ============  ==================
Level      SRAM clock pin                        Pin at, um   Own buffer  Buffer at, um  Buffer level  Fed from
=========  ====================================  ===========  ==========  =============  ============  ==================
slice      u_bank_even.u_frame.u_high/clk        64.1, 86.7   BUFx12f_SL  64.0, 87.8     7             clkbuf_5_4__f_clk
slice      u_bank_even.u_frame.u_low/clk         76.1, 86.7   BUFx12f_SL  76.1, 87.8     7             clkbuf_5_4__f_clk
slice      u_bank_odd.u_frame.u_high/clk         109.5, 86.7  BUFx12f_SL  110.1, 87.8    7             clkbuf_5_18__f_clk
slice      u_bank_odd.u_frame.u_low/clk          121.6, 86.7  BUFx12f_SL  121.6, 87.8    7             clkbuf_5_18__f_clk
scheduler  g_bank[0].u_bank.u_sram.u_macro/rclk  27.5, 85.4   BUFx12f_L   28.6, 85.3     4             clkbuf_3_1__f_clk
scheduler  g_bank[0].u_bank.u_sram.u_macro/wclk  27.5, 85.2   BUFx12f_L   28.6, 85.0     4             clkbuf_3_1__f_clk
scheduler  g_bank[1].u_bank.u_sram.u_macro/rclk  35.5, 85.4   BUFx12f_L   33.4, 85.3     4             clkbuf_3_1__f_clk
scheduler  g_bank[1].u_bank.u_sram.u_macro/wclk  35.5, 85.2   BUFx12f_L   33.4, 85.0     4             clkbuf_3_1__f_clk
scheduler  g_bank[2].u_bank.u_sram.u_macro/rclk  27.5, 120.1  BUFx12f_L   28.6, 120.2    4             clkbuf_3_7__f_clk
scheduler  g_bank[2].u_bank.u_sram.u_macro/wclk  27.5, 119.9  BUFx12f_L   28.6, 119.9    4             clkbuf_3_7__f_clk
scheduler  g_bank[3].u_bank.u_sram.u_macro/rclk  35.5, 120.1  BUFx12f_L   33.4, 120.2    4             clkbuf_3_7__f_clk
scheduler  g_bank[3].u_bank.u_sram.u_macro/wclk  35.5, 119.9  BUFx12f_L   33.4, 119.9    4             clkbuf_3_7__f_clk
scheduler  u_seq.u_sram.u_macro/rclk             35.5, 148.7  BUFx12f_L   33.4, 149.0    4             clkbuf_3_7__f_clk
scheduler  u_seq.u_sram.u_macro/wclk             35.5, 148.6  BUFx12f_L   33.4, 148.2    4             clkbuf_3_7__f_clk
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

Printed by ``scripts/clock_report.py --section insertion`` from flat-05.

===========  =====  =======  ========  =======  ========  =================
SS, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   394      413       443      49        174 to 218
u_slice1     7491   394      413       443      49        174 to 218
u_slice2     7491   400      421       451      51        174 to 217
u_slice3     7491   399      420       451      52        175 to 218
u_sched      3322   413      428       448      35        129 to 156
slice_srams  16     402      421       440      38        183 to 206
sched_srams  10     429      440       451      22        146 to 158
top          4413   410      426       445      35        -
all          37725  394                451      58
===========  =====  =======  ========  =======  ========  =================

===========  =====  =======  ========  =======  ========  =================
TT, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   307      321       347      40        137 to 173
u_slice1     7491   307      321       347      40        137 to 173
u_slice2     7491   304      319       346      42        137 to 173
u_slice3     7491   304      318       345      41        137 to 174
u_sched      3322   316      327       344      28        98 to 120
slice_srams  16     310      324       337      27        143 to 163
sched_srams  10     331      338       345      14        113 to 121
top          4413   316      326       337      21        -
all          37725  304                347      44
===========  =====  =======  ========  =======  ========  =================

===========  =====  =======  ========  =======  ========  =================
FF, group    Sinks  Min, ps  Mean, ps  Max, ps  Skew, ps  Below its pin, ps
===========  =====  =======  ========  =======  ========  =================
u_slice0     7491   258      270       295      37        116 to 150
u_slice1     7491   258      270       295      37        116 to 150
u_slice2     7491   250      263       288      38        116 to 150
u_slice3     7491   250      263       288      38        116 to 150
u_sched      3322   259      270       284      25        79 to 99
slice_srams  16     256      271       285      29        122 to 140
sched_srams  10     274      280       286      12        94 to 101
top          4413   256      270       281      25        -
all          37725  250                295      45
===========  =====  =======  ========  =======  ========  =================

At SS the largest insertion is 451 ps and the flat skew 58 ps, which leaves
144 ps and 42 ps to the limits. In 1.1 they were 431 ps and 74 ps, with 164
ps and 26 ps to spare. At TT and FF the flat skew is 44 ps and 45 ps (56 ps
and 49 ps in 1.1). Most of the skew is still the slices' own trees, which
spread their flops over some 44 ps below their pins (174 to 218 ps), inside the
45 ps that the specification's clocking section gives the slice tree. The
trees below the slices' pins are those of 1.1, yet ``u_slice0`` and
``u_slice1``, which take no pad, arrive 24 ps later than in 1.1, so the trunk
to their pins is that much slower. The scheduler takes 129 to 156 ps below
its pin against 117 to 140 ps in 1.1, and its SRAM pins share the latest
arrival at SS with ``u_slice2`` and ``u_slice3``.

The rest of the skew comes from the group means. Those of the flop groups
lie between 413 and 428 ps at SS, within 15 ps, where in 1.1 they spread
over 39 ps (376 to 415 ps). ``u_slice2`` and ``u_slice3``, on
``clock_north`` with two pads each, now arrive 7 to 8 ps after ``u_slice0``
and ``u_slice1``, where in 1.1 they came 12 to 13 ps before them. The top's
registers (mean 426 ps) arrive 5 to 13 ps after the slices' flops and 2 ps
before the scheduler's, where in 1.1 they came 21 to 39 ps after every
partition.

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

Printed by ``scripts/clock_report.py --section power`` from signoff-06.

=========  ======  =================  =========  =========  ===========
Level      Copies  Clock network, mW  Level, mW  SRAMs, mW  Clock share
=========  ======  =================  =========  =========  ===========
slice      4       2.01               35.4       25.9       5.7%
scheduler  1       1.55               40.0       33.6       3.9%
top's own  1       2.21               16.3       0.0        13.6%
block              11.80              197.9      137.2      6.0%
=========  ======  =================  =========  =========  ===========

Without the SRAMs the block draws 60.7 mW, of which the clock network takes 19.4%.

Against 1.1 (signoff-04), the scheduler's clock network draws 1.55 mW
instead of 1.60 mW and the top's own 2.21 mW instead of 2.30 mW, and the
clock network's share of the block stays at 6.0%. The SRAM column is
sign-off's macro group, which adds the specification's estimate for each
macro to what its typical-only Liberty view gives, so it is an estimate.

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
``flow/fas_top_narrow/settings.tcl`` shape the narrow top's trunk:

* ``registers_west_of_scheduler`` gives the registers west of the
  scheduler's east edge a root of their own.
* ``balance_on_global_routes`` reads the arrivals on global routes rather
  than on the placement's estimate.
* ``register_lead`` (18 ps) aims the top's register groups that much after
  the target.

The 1.0 top, on which release 1.1 builds, takes none of them. When a
partition's timing view changes, for example after an ECO on its tree, the
pads must be computed again:

1. Build the partition's views again from its routed layout
   (``make -f tools/tools.mk THREADS=8 views-fas_slice`` or
   ``views-fas_sched_narrow``).
2. Run ``make THREADS=8 layout``, which reruns each stage of the top whose
   inputs changed, the sign-off timing of the routed top and its hold ECO
   included. The views count among the inputs of the top's floorplan and
   clock tree stages, and placement runs again only when the floorplan's DEF
   differs, which a new LEF (outline or pins) causes. The clock tree stage
   then builds the trunk and its pads afresh.
3. Read the balance in ``build/fas_top_narrow/logs/cts.log``. The lines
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
and scheduler to the script. For ``RELEASE=2.0`` these are the top's
``build/fas_top_narrow/7_eco.def``, its sign-off run ``fas_top_narrow`` and
the scheduler's folder ``fas_sched_narrow``. Release 1.1 reads
``8_counters.def`` of ``fas_top_counters`` and 1.0 ``7_eco.def`` of
``fas_top``, both with ``fas_sched``. The script stops with an error when an
input is missing or a line cannot be read, and when the trees in the layouts
reach a different number of flops or SRAM pins than flat timing counts. With
``scripts/clock_report.mk`` included in the Makefile and 2.0 in ``VERSION``::

    make clock-report CLOCK_LAYOUT_RUN=signoff-06 \
      CLOCK_FLAT_RUN=flat-05 CLOCK_SIGNOFF_RUN=signoff-06

writes every table to ``build/clock_report/tables.rst``. The script alone,
with the options that the target passes (``make -n clock-report`` shows
them) and ``--section trunk`` (or ``trees``, ``srams``, ``insertion``,
``power``), prints one of them.
