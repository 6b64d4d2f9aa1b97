flat-04: flat timing, clock limits and latency windows of release 1.1
======================================================================

``make signoff`` of signoff-04 timed both levels flat from the routed
netlists and SPEF of its own clean build: the partitions' ``6_final`` and the
top's ``8_counters``, the counters ECO on the released top. The steps were
``make flat-timing`` (SS and FF in modes func and shift, TT in func),
``make flat-clock`` and ``make latency-window``, all three with the 1.0
scripts and limits. The 1.0 column is flat-03 and latency-02, on the layouts
of signoff-02.

Timing
------

==========  ========================  ========================  =================================
Session     Setup worst, 1.0 / 1.1    Hold worst, 1.0 / 1.1     Port reference in 1.1 (mean)
==========  ========================  ========================  =================================
SS func     +0.026 / +0.026 ns        +0.038 / +0.038 ns        ``u_crossbar.plane_data[117]``
                                                                (415 ps)
FF func     +0.302 / +0.305 ns        +0.012 / +0.012 ns        ``u_crossbar.plane_data[1434]``
                                                                (258 ps)
SS shift    +1.096 / +1.096 ns        +0.038 / +0.038 ns        as SS func
FF shift    +1.137 / +1.137 ns        +0.012 / +0.012 ns        as FF func
TT func     +0.237 / +0.240 ns        +0.023 / +0.023 ns        ``gen_credit[4].u_credit.entry_dest[2][2]``
                                                                (314 ps)
==========  ========================  ========================  =================================

The worst hold at FF is +11.5 ps in both releases and both modes, the same
scan path inside the slices (``u_bank_even.g_entry[2].data[105]``), so the
specification's closure margin of 10 ps holds flat at SS and FF in both
modes on 1.1. No path of the counters is among the 100 worst hold ends at FF
or the worst setup ends at SS; the worst setup is inside the scheduler, as
in 1.0. Each session reported 52 drivers without parasitics, all of them
unloaded outputs (``CON`` and ``SN`` pins of adder cells), and no SPEF
warning.

Clock
-----

==========  ======================  ======================  ==================
Group       Sinks, 1.0 / 1.1        Max at SS, 1.0 / 1.1    Mean at SS, 1.1
==========  ======================  ======================  ==================
u_slice0-3  7,491 each              419 and 406 ps, same    389 and 376 ps
u_sched     3,322                   412 ps, same            394 ps
SRAMs       16 + 10                 407 and 415 ps, same
top         4,141 / 4,413           429 / 431 ps            415 ps
all         37,453 / 37,725         429 / 431 ps
==========  ======================  ======================  ==================

=====================  ==============  ==============  ==========
Figure                 1.0 (flat-03)   1.1 (flat-04)   Limit
=====================  ==============  ==============  ==========
insertion at SS        357 to 429 ps   357 to 431 ps   595 ps
flat skew at SS        72 ps           74 ps           100 ps
flat skew at TT        56 ps           56 ps
flat skew at FF        49 ps           49 ps
=====================  ==============  ==============  ==========

The 272 new flops sit on the top's own tree: the eight pulse flops on their
plane's leaf and the rest on seven new leaf buffers behind one branch
buffer. Only the top's group moved, by 2 ps at its latest sink. ``make
flat-clock`` passed all 18 items.

Latency windows
---------------

Offset in ps at which each group still passes, early / late, smallest over
the four sessions:

=========  ===========  ===========
Group      1.0          1.1
=========  ===========  ===========
u_slice0   72 / 12      66 / 12
u_slice1   58 / 12      52 / 12
u_slice2   74 / 18      68 / 20
u_slice3   82 / 18      82 / 20
u_sched    52 / 38      52 / 38
top        34 / 14      38 / 14
=========  ===========  ===========

Every window is still set by a hold check at FF. The slice's early window
shrank by 6 ps. Its limit is the same kind of path as in 1.0, a slice's
status output into ``u_ahb.backlog_q[7]`` in the slave, and the slave's
leaves share the clock net on which the ECO hung its new branch buffer; that
is the likely cause, which was not measured on its own. The top's own mean
arrival moved 2 ps later at SS and FF. Neighbouring clocks at the ports:

=========  ===========  ===========
Ports      1.0          1.1
=========  ===========  ===========
host       12 / 88      13 / 87
plane      251 / 51     246 / 49
credit     14 / 55      14 / 65
AHB        16 / 69      14 / 68
scan       34 / 182     35 / 173
all ports  12 / 51      13 / 49
=========  ===========  ===========

The late side for all ports fell from 51 to 49 ps (plane outputs at FF,
``plane2_data[195]``), and the integration notes publish 12 ps early and 49
ps late, the smaller of the two releases on each side.

Not covered: crosstalk, and the SRAMs' own arcs, which rest on typical-only
views with a 10% derate.
