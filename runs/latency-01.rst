latency-01: latency window of each partition
============================================

A partition that is re-spun gets a new clock tree, and its registers then see
the clock at a different time from the rest of the block. We measured how far
the clock of each group can move before the first path fails. The groups are
the four slice instances, the scheduler and the top's own registers. The
figures come from the routed layouts in ``build/`` (the layouts of commit
ecf7a6a: ``6_final`` of ``fas_top``, ``fas_slice`` and ``fas_sched``), timed
flat with both partitions' netlists and SPEF, as in flat-02.

What was run
------------

``flow/common/latency_window.tcl`` runs at the end of a flat timing session
when ``FLAT_LATENCY_WINDOW=1``. It finds the top-level wire that leads into
each group's own clock branch (exactly one per group) and adds the offset to
that wire as an assigned delay. The wire's net gets no derate and every wire
on it is assigned its own derated delay, so the offset is the same for early
and late arrivals. Port delays count from a reference register, and when the
group that holds it moves, they are moved back, so the ports stay where they
were. Each group is moved early and late, the offset is found by bisection
over 0 to 1024 ps to 2 ps on the worst setup and hold slack, and the first
failing path is named with its interface class. The class offsets are then
found for each group from the slack of the class's paths that start or end in
the group, and each is confirmed by one timing update 2 ps beyond it. The
timing graph is read once per session.

``scripts/latency_window.py`` reads the four tables and prints the windows
and the tolerance of neighbouring clocks::

    make -f tools/flat.mk latency-window FLAT_DIR=build/scratch-latency/run1 \
        FLAT_TOP_NETLIST=build/fas_top/6_final.v FLAT_TOP_SPEF=build/fas_top/6_final.spef

Each session checks that re-reading the constraints and assigning the wires
leaves its worst setup and hold slack as the session found them, and that an
offset of 50 ps moves every sink of the group by 50 ps and no other sink.

===========  ======  ===========  ===========================
Group        Sinks   Mean moved   Largest error, own / others
===========  ======  ===========  ===========================
u_slice0..3  7,495   50.000 ps    0.000 / 0.000 ps
u_sched      3,332   50.000 ps    0.000 / 0.000 ps
top          4,141   50.000 ps    0.000 / 0.000 ps
===========  ======  ===========  ===========================

The sink counts include the SRAM clock pins. The port budgets counted from
a register of the top's own (``u_crossbar.plane_data[253]`` at FF,
``gen_credit[0].u_credit.sched_limit[0]`` at SS), as the flat timing script
of the working tree picks it.

Windows
-------

Offset in ps at which each group still passes, early / late:

=========  =========  =========  =========  =========  ===========
Group      SS func    FF func    SS shift   FF shift   Window
=========  =========  =========  =========  =========  ===========
u_slice0   114 / 50   50 / 8     114 / 50   50 / 8     50 / 8
u_slice1   94 / 72    44 / 16    94 / 72    44 / 16    44 / 16
u_slice2   104 / 58   52 / 14    118 / 58   52 / 14    52 / 14
u_slice3   104 / 58   48 / 14    110 / 58   48 / 14    48 / 14
u_sched    120 / 88   46 / 34    120 / 88   46 / 34    46 / 34
top        88 / 58    18 / 16    88 / 58    18 / 16    18 / 16
=========  =========  =========  =========  =========  ===========

Every limit is a hold check, and FF sets each window. Mode shift gives the
same figures as mode func, because its budgets differ only in setup. A
re-spun partition tree must therefore keep its mean arrival as follows.

=========  =====  =====  =================================================================
Partition  Early  Late   Failing path at FF
=========  =====  =====  =================================================================
slice      44 ps  8 ps   early: ``u_slice1 stat_backlog[4]`` to ``u_ahb.backlog_q[10]``;
                         late: ``scan_in[3]`` to a ``u_slice0`` scan flop's SI
scheduler  46 ps  34 ps  early: ``u_sched dec_slot[16]`` to the top's decision pipeline;
                         late: the top's descriptor pipeline to ``u_sched`` queue 2
top        18 ps  16 ps  early: the top's decision pipeline to ``u_slice1``'s
                         ``decision_seq[10]``; late: ``credit3_dest[1]`` into the
                         credit FIFO
=========  =====  =====  =================================================================

Without the scan input, which the tester holds in mode func, the slices' late
limit is 14 ps (``host2_data[14]`` into ``u_slice2``). Offsets in the tables
are rounded down to whole ps.

Interface classes
-----------------

Smallest offset over groups, corners and modes at which a path of the class
fails, all at FF func unless noted:

=============  ========  ========  =====================================================
Class          Early     Late      Failing path (group moved)
=============  ========  ========  =====================================================
host           51.4 ps   15.6 ps   ``host0_ready`` out (u_slice0); ``host2_data[14]`` in (u_slice2)
beat           100.6 ps  100.6 ps  ``u_slice2 beat_header[49]`` to the crossbar (u_slice2, top)
descriptor     35.4 ps   35.4 ps   top pipeline to ``u_sched`` ``arrival_data[7]`` (top, u_sched)
decision       19.5 ps   19.5 ps   top pipeline to ``u_slice1`` ``decision_seq[10]`` (top, u_slice1)
config/status  37.2 ps   37.2 ps   ``u_ahb.weight[1][5]`` to ``u_sched`` ``weight[13]`` (top, u_sched)
scan joins     53.3 ps   8.2 ps    ``u_slice1`` to ``u_slice2`` chain (u_slice1); ``scan_in[3]`` (u_slice0)
scan ports     88.0 ps   8.2 ps    ``u_ahb.packets[0][26]`` to ``scan_out[0]`` (top); ``scan_in[3]`` (u_slice0)
plane out      46.8 ps   227.6 ps  ``plane3_data[105]`` hold (top); ``plane5_header[25]`` setup at SS (top)
credit         58.9 ps   17.1 ps   ``credit2_ready`` out (top); ``credit3_dest[1]`` in (top)
credit intake  49.1 ps   49.1 ps   top credit FIFO to ``u_sched`` queue (top, u_sched)
AHB            64.5 ps   19.2 ps   ``ahb_hreadyout`` out (top); ``ahb_hwdata[9]`` in (top)
reset          84.0 ps   84.0 ps   ``u_reset.pipe[2]`` to ``u_slice0`` ``rst_q`` (top, u_slice0)
=============  ========  ========  =====================================================

A path between two groups fails at the same offset whichever of the two
moves, in opposite directions, as the descriptor, decision and reset rows
show. The bisection and the class offsets agree in every session: each
group's first failure lies within 2 ps of the smallest of its class offsets.

Tolerance of neighbouring clocks
--------------------------------

A group that moves late stands for a neighbour whose clock arrives early by
as much. From the port classes:

=============  ====================  ===================
Port class     Neighbour early       Neighbour late
=============  ====================  ===================
host           15 ps                 51 ps
plane                                46 ps
credit         17 ps                 58 ps
AHB            19 ps                 64 ps
scan           8 ps                  88 ps
=============  ====================  ===================

The integration notes give ±30 ps at every corner with no run behind it. The
run shows that a neighbour's clock may come up to 46 ps late, but only 15 ps
early at FF before hold fails on the host, credit and AHB inputs (8 ps on the
scan inputs). Those inputs have a minimum budget of 0 ps after the mean
arrival and reach their registers through little more than a port buffer. A
tolerance of -15/+46 ps, or a larger input minimum at those ports, should
replace ±30 ps.

Runtime
-------

A session took 627 to 656 s, of which about 15 s are the flat timing, with
two sessions side by side and four threads each. The four sessions took
22 min. Each session ran 224 offsets, about 2.8 s each with the path
queries: 132 for the bisection (11 per group and direction) and 92 to
confirm the class offsets. The shift check and the derate measurement add a
few more updates.

Bad inputs
----------

``tests/cases/latency_window/run.sh`` runs the script on the good tables and
on three bad inputs, a missing session, a table cut short and a row without
its endpoint. Each fails with its message::

    $ LATENCY_FLAT_DIR=build/scratch-latency/run1 bash tests/cases/latency_window/run.sh
    latency_window/good: build/scratch-latency/run1 passed (all ports 8 46 (scan_port early, plane late))
    latency_window/missing: failed as expected: latency window: missing .../missing/ff_shift/latency_window.txt
    latency_window/cut: failed as expected: latency window: .../cut/ss_func/latency_window.txt: cut short, no [end] line
    latency_window/unparsed: failed as expected: latency window: .../unparsed/ff_func/latency_window.txt:23: unparsed line: u_slice1  late      16     18 hold  host          host1_data[18]

Unchecked
---------

The SRAM arcs rest on typical-only views, and TT was not run. The offset is
a shift of the whole group, so a tree that also changes its own skew uses up
its window sooner. Figures through the port reference depend on the choice
of that register: in the committed flat timing script the constraints' copy
still sources the helper, whose reference then is a slice register about
10 ps early. With that reference the slice's late window at FF was 0 ps
(``scan_in[3]``, 1.7 ps of hold slack).
