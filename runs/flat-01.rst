flat-01: flat timing of the placed top over the routed partitions
===================================================================

The top was timed flat for the first time, with every flop and SRAM pin of
the four slices and the scheduler in one design. The partitions are the
routed netlists of route-08 with their extracted SPEF, each read at its
instance (``read_spef -path u_slice0`` and so on). The top is the placed
netlist of fas_top-06 (``build/sims/fas_top/2_place.v``) without parasitics
of its own, because it is not routed yet. Its clock trunk is not built
either, so port ``clk`` drives the top's 4,141 flops and the five partition
clock pins on one net behind the constraints' driving cell (BUFx4). The
figures below therefore show that the flat run works and where the top
stands before its trunk. They are not sign-off figures.

How it runs
-----------

``flow/common/flat_timing.tcl`` reads the kit's LVT, RVT and SLVT Liberty of
one corner, the SRAMs' own views (the same typical views at both corners, as
in the partitions' flow), the three netlists and the SPEF files, and then the
top's constraints of one mode with ``::clock_tree_built`` set and the clocks
propagated, as ``final.tcl`` does. Paths are reported with the constraints'
5% derates (10% on the SRAMs, which the constraints find only in a flat
read). Insertion and skew are measured after ``unset_timing_derate``. The
four sessions run from ``tools/flat.mk``::

    make -f tools/flat.mk flat-timing FLAT_TOP_NETLIST=build/sims/fas_top/2_place.v FLAT_TOP_SPEF=

Without the two variables the target takes ``build/fas_top/6_final.v`` and
``6_final.spef``, and it stops with a hint while they do not exist. Each
session writes its reports and a ``summary.txt`` of key value lines to
``build/flat/CORNER_MODE/``. A session took 11 to 13 s and 1 GB for 160,646
instances, and the four took 27 s, two at a time on four threads each.

The design must be linked with ``link_design -hier``. After a flat link the
timer refuses a partition's SPEF, because its port nets leave the instance.
A link from Liberty alone, without LEF, gave the same slacks to 0.001 ps.

Parasitics
----------

All five partition SPEF reads matched the netlists with no warning. Of the
partitions' drivers, 50 have no parasitics, and each is a dangling output
(49 CON pins of full adders and one SN) whose net the SPEF does not hold.
The top's 33,161 nets have none. The count of partly annotated drivers in
the summary (436) covers only the nets that cross into the partition read
last, here the scheduler's 149 outputs and 287 top drivers of its inputs.
With the slices read last, it listed the 360 outputs of ``u_slice3``
instead.

The read of a top SPEF was tried with one estimated from the placement of
``2_place.odb`` (``build/flat/probe/est/``, with the script that wrote it),
in one SS func session whose reports are in ``build/flat/probe/estimate/``.
Setup WNS went to -1.704 ns with the estimated wires. The run shows one
name mismatch, which the routed top will have too if its netlist and SPEF
are written the same way. The netlist writer renames the four top nets
``scan_out[0]`` to ``scan_out[3]``, which run from the scheduler's scan
outputs into the top's chain, to ``net_scan_out_0_`` to
``net_scan_out_3_``, and writes the ports as ``assign scan_out[0] =
net17925`` and so on. The SPEF keeps the database names. Read flat, the
SPEF's ``scan_out[N]`` lands on the port net, where it is summed with the
entry of ``net17925`` to ``net17928``, and the four nets from
``u_sched/scan_out[N]`` keep no top parasitics (40 warnings, counted as
``spef_warnings_top``). The fix is to rename those nets in the database
before ``6_final.v`` and ``6_final.spef`` are written. The partitions'
netlists have no renamed net and no ``assign``.

Timing
------

=========  ==============  ===========  ==============  ===========  =============
Session    Setup WNS, ns   Setup TNS    Hold worst, ns  Hold TNS     Unconstrained
=========  ==============  ===========  ==============  ===========  =============
SS func    -1.649          -12,519.1    -1.567          -13,797.1    44
FF func    -0.212          -189.6       -0.468          -4,749.6     44
SS shift   +1.391          0            -1.567          -13,796.8    44
FF shift   +1.166          0            -0.468          -4,719.0     44
=========  ==============  ===========  ==============  ===========  =============

Every failing path comes from the single clock net. It has 1.3 to 1.9 pF
of pin load (the Liberty's range), so the port's slew is 4.8 to 6.7 ns at SS
and its early and late arrivals lie over 900 ps apart. The worst path of
each session in mode func, in ps (required, arrival, slack)::

    SS setup  u_ahb.packets[3][3] to u_ahb.packets[3][31]       3432.6  5081.2  -1648.6
    FF setup  ahb_hsize[1] to u_ahb.ahb_hreadyout               2206.6  2418.6   -212.0
    SS hold   ahb_haddr[6] to u_ahb.offset[4]                   3967.6  2401.1  -1566.5
    FF hold   host0_data[84] to u_slice0/u_ingress.in_data[84]  1688.2  1220.0   -468.1

At SS the counter of the register slave is launched late and captured early
at the port, and its flop takes 1,066 ps from clock to output at that slew.
The port budgets follow the mean arrival, whose reference pin in the flat
run is a partition flop (``u_slice0/u_ingress.stage_data[128]`` at SS, a
scheduler queue flop at FF). The top's own flops arrive well before it,
which costs the FF setup path and, with the clock's early and late spread,
every hold path from a port. The 44 unconstrained endpoints are 43 AHB
inputs that drive nothing and the reset synchronizer's first stage, which
has no hold check.

Clock
-----

Insertion is measured from port ``clk`` at every flop clock pin and at both
clock pins of each register file, in mode func without derates. Min is the
earliest early arrival, max the latest late one, and the flat skew is their
difference over all 37,453 sinks. The column below the pin starts at the
partition's own ``clk`` pin.

============  =====  ===================  ===================  ===========  ===========
Group         Sinks  SS min, mean, max    FF min, mean, max    SS below     FF below
============  =====  ===================  ===================  ===========  ===========
u_slice0..3   7,491  2.475 2.927 3.385    1.270 1.439 1.615    0.282-0.357  0.127-0.158
u_sched       3,322  2.588 3.065 3.549    1.258 1.425 1.597    0.395-0.521  0.115-0.140
slice SRAMs   16     2.483 2.931 3.379    1.276 1.444 1.612    0.290-0.351  0.133-0.155
sched SRAMs   10     2.599 3.073 3.549    1.265 1.431 1.598    0.406-0.522  0.122-0.141
top flops     4,141  2.193 2.610 3.027    1.143 1.300 1.457
flat skew            1.356                0.472
============  =====  ===================  ===================  ===========  ===========

The four slices read alike, since without top wires each slice pin sees the
same net. Below the pin, the slice's spread at FF (31 ps) matches route-08,
and its tree is within 8 ps of the figures there, which were measured from
the partition's port with the driving cell on it. The scheduler's tree is
40 ps slower at FF. At SS the root buffers see a slew of up to 6.7 ns, and
the trees come out 100 ps (slice) and 300 ps (scheduler, LVT buffers)
slower than in route-08.

``scripts/check_clock.py`` (``make -f tools/flat.mk flat-clock``) checks
insertion at most 0.595 ns for each group and flat skew at most 0.100 ns,
at SS and FF in mode func. It fails all 18 items on these figures
(``build/flat/check_clock.txt``)::

    ss_func insertion u_sched (3322 sinks)       3.549  at most 0.595 ns  FAIL
    ss_func flat skew                            1.356  at most 0.100 ns  FAIL
    0 passed, 18 failed

Check seen failing on a bad input
---------------------------------

The SS summary in ``build/flat/bad/`` was cut in the middle of the line
``u_sched_mean_ns``, as a session that died would leave it. The check does
not judge that corner, fails it, and exits 1 (``build/flat/bad/check_clock.txt``)::

    ss_func summary                           build/flat/bad/ss_func/summary.txt:51: unparsed line: u_sched_me                    FAIL

A missing summary, a missing section and a summary of the wrong corner or
mode fail the same way.

Not checked
-----------

The top's parasitics, its trunk and the routed top are not in these
figures, and crosstalk and the TT corner are not timed. The renamed scan
nets were seen only with an estimated SPEF.
