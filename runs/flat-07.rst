flat-07: flat timing of release 2.2, and the port tolerance counted from the mean
=================================================================================

Both levels of the routed 2.2 block were read flat, the 2.1 partitions'
netlists and parasitics under the top of run status-01, at commit 63e683c
(``make flat-timing latency-window RELEASE=2.2`` into a folder of its own),
and the latency window of 2.1 was measured again the same way on the 2.1
layouts of spare-01 (``make latency-window RELEASE=2.1``). The flag that the
ECO clocks is a sink like any register; the 385 spare flops still on their
tie nets are counted apart (386 in 2.1).

======================================  ===========================  ===========================
Figure                                  2.2 (this run)               2.1 (flat-06)
======================================  ===========================  ===========================
setup, SS, func                         +0.024 ns                    +0.024 ns
setup, SS, shift                        +1.086 ns                    +1.086 ns
hold, FF, func and shift                +0.013 ns                    +0.013 ns
hold, SS                                +0.040 ns                    +0.040 ns
insertion at SS                         0.400 to 0.464 ns            0.400 to 0.464 ns
insertion at FF, at most                0.293 ns                     0.293 ns
flat skew, SS, TT, FF                   64, 41, 36 ps                64, 41, 36 ps
sinks, top's own                        4,414                        4,413
======================================  ===========================  ===========================

Every limit holds: setup and hold at least 0 with the closure margin of 10
ps for hold, insertion at most 595 ps and flat skew at most 100 ps
(``scripts/check_clock.py``: 26 passed, 0 failed). The change moves none of
these figures by a picosecond.

Tolerance of neighbouring clocks
--------------------------------

The latency window of the first 2.2 ECO, measured as in 2.1, gave the plane
ports 248 ps early and 53 ps late against 249 and 54 in 2.1. No plane path
had changed: at the top level the paths were equal to 0.01 ps. The port
delays count from the register nearest the mean clock arrival of the top's
registers (the constraints' ``at_mean_arrival``), and the flag's sink moved
the mean by 0.009 ps at FF and 0.017 ps at SS, enough to make another
register the nearest. The new one's early arrival at SS lies 0.72 ps
before the old one's, and at FF it sits in the other half of the top's tree
from the plane flops that limit. For an output port the timer also credits
the clock path that the launching register shares with the reference, up
to 37 ps on one leaf, which no neighbour's clock shares.

So the window now counts the ports' tolerance from the mean arrival itself
(``flow/common/latency_window.tcl``, commit 0928944): the output delays
count from the clock's edge plus the mean early or late arrival, and the
input delays, which get no such credit, move by the reference's distance
from the mean. The partitions' windows do not change. Measured so, 2.1 and
2.2 agree to 0.1 ps in every class and session:

=========  ====================  ====================  =====================
Ports      2.2, this measure     2.1, this measure     2.1 as published
                                                       (flat-06)
=========  ====================  ====================  =====================
host       18 early, 48 late     18 early, 48 late     18 early, 56 late
plane      207 early, 28 late    207 early, 28 late    249 early, 54 late
credit     18 early, 36 late     18 early, 36 late     18 early, 62 late
AHB        43 early, 37 late     43 early, 37 late     43 early, 45 late
scan       56 early, 76 late     56 early, 76 late     56 early, 85 late
all        18 early, 28 late     18 early, 28 late     18 early, 45 late
=========  ====================  ====================  =====================

No interface's tolerance falls from 2.1 to 2.2, and the AHB inputs keep 43
ps early. Where an input path sets a figure (host, credit, AHB and scan
early) it is as published; where an output path sets it, the shared clock
path's credit is gone, and the 2.1 figures published in flat-06 were too
high there by 8 to 42 ps. The integration notes now publish this measure
for both releases.

The path into the flag
----------------------

The AHB inputs' early tolerance of 43 ps is set by ``ahb_hwdata[5]`` into
``u_ahb.weight[4][5]`` in both releases, so every other AHB input path, the
one from ``ahb_hwdata[0]`` into the flag among them, allows more. In an FF
session of the same netlists with the paths reported one by one, the hold
slacks at FF, flat, are:

================================================  =======  ===============
End                                               2.2      2.1
================================================  =======  ===============
flag D, from ``ahb_hwdata[0]``                    55.2 ps  no such path
``u_ahb.weight[5][0]`` D, from ``ahb_hwdata[0]``  53.9 ps  51.9 ps
``u_ahb.weight[4][5]`` D, from ``ahb_hwdata[5]``  43.4 ps  43.2 ps
flag SI, from ``u_ahb.plane_frames[2][10]``       40.3 ps  no such path
``ahb_hrdata[0]`` D                               90.0 ps  (read mux only)
================================================  =======  ===============

The flag's input path keeps 12 ps more than the AHB figure, as design
review E1 asks.
