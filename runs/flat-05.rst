flat-05: flat timing, clock limits and latency windows of release 2.0
=====================================================================

``make flat-timing``, ``flat-clock`` and ``latency-window`` ran on the
layouts of signoff-06 (commit fdb995d, ``RELEASE=2.0``): the narrow top's
``7_eco`` with the slices' and the narrow scheduler's netlists and SPEF
files, a session for each corner and mode. Release 1.1's figures are those
of flat-04.

Timing
------

==========  ======================  ======================  =========================================
Session     Setup worst, 1.1 / 2.0  Hold worst, 1.1 / 2.0   Port reference in 2.0 (mean)
==========  ======================  ======================  =========================================
SS func     +0.026 / +0.028 ns      +0.038 / +0.034 ns      ``u_crossbar.plane_data[1835]`` (426 ps)
FF func     +0.305 / +0.285 ns      +0.012 / +0.012 ns      ``u_ahb.plane_first_q[1]`` (270 ps)
SS shift    +1.096 / +1.088 ns      +0.038 / +0.034 ns      as SS func
FF shift    +1.137 / +1.130 ns      +0.012 / +0.012 ns      as FF func
TT func     +0.240 / +0.218 ns      +0.023 / +0.023 ns      ``u_crossbar.plane_data[451]`` (327 ps)
==========  ======================  ======================  =========================================

The worst hold at FF is +11.5 ps in both releases and both modes, the same
scan path inside the slices (``u_bank_even.g_entry[2].data[105]``). The flat
clock check now holds these figures too: setup at least 0 and hold at least
the closure margin of 10 ps in every SS and FF session, 8 items, all passed.

Clock
-----

=====================  ==============  ==============  ==========
Figure                 1.1 (flat-04)   2.0             Limit
=====================  ==============  ==============  ==========
insertion at SS        357 to 431 ps   394 to 451 ps   595 ps
insertion at FF        225 to 274 ps   250 to 295 ps
flat skew at SS        74 ps           58 ps           100 ps
flat skew at TT        56 ps           44 ps
flat skew at FF        49 ps           45 ps
=====================  ==============  ==============  ==========

``make flat-clock`` passed all 26 items. The trunk is balanced on global
routes, with the top's registers below two roots and one pad later than the
partitions (narrow-02), so the top's own registers, the latest group in
1.1, now lie within 15 ps of the partitions' flops on average at SS.

Latency windows
---------------

Offset in ps at which each group still passes, early / late, smallest over
the four sessions:

=========  ===========  ===========
Group      1.1          2.0
=========  ===========  ===========
u_slice0   66 / 12      44 / 10
u_slice1   52 / 12      44 / 10
u_slice2   68 / 20      44 / 52
u_slice3   82 / 20      46 / 50
u_sched    52 / 38      40 / 20
top        38 / 14      20 / 10
=========  ===========  ===========

Every window is still set by a hold check at FF, and most are narrower than
in 1.1. A group's window is a reading of this layout's own timing, not a
limit. The latency window script now moves a
group on each of its wires, since the top's registers hang below two roots.

Neighbouring clocks at the ports:

=========  ===========  ===========
Ports      1.1          2.0
=========  ===========  ===========
host       13 / 87      11 / 56
plane      246 / 49     219 / 54
credit     14 / 65      11 / 65
AHB        14 / 68      17 / 54
scan       35 / 173     44 / 73
all        13 / 49      11 / 54
=========  ===========  ===========

A neighbour's clock may now come 11 ps early (13 in 1.1) and 54 ps late (49).
The early side is set by the host and credit inputs at FF, whose minimum
input budget is 0. Not run: the latency windows at TT, as in 1.0 and 1.1.
