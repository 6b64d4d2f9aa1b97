route-04: slice clock tree over its budget
==========================================

The slice went to GDS with the scheduler's settings (LVT clock buffers,
balanced to 25 ps), on the RTL of commit 6f8a258, which synthesizes to the
20,124 cells of partitions-04. Timing, routing and the GDS were clean, but
the clock tree was not. It is 9 levels deep, and its insertion and skew at
SS are well over the partition's 200 ps and 30 ps::

    [INFO CTS-0017]     Max level of the clock tree: 9.
    [INFO CTS-0901]  Latency 256.6 - 272.6 ps, skew 16.0 ps, largest slew at a register 45.3 ps
    [WARNING CTS-0927] fclk reaches a clock gate or divider 155.2 ps before its last register.

Cause
-----

The slice has 29 clock gates. Thirteen of them each gate a whole 256- or
264-bit register (the frame buffer's write queue entries, the egress held
beats and the spill register), whose flops are spread along the SRAM row.
Behind an ICGx1 such a branch needs three more buffer levels, and the tree
pads every other branch to match. On the extracted layout the latest flop
was behind a gate (``u_bank_even.g_entry[0].data[58]``, clocked through
``u_bank_even.g_entry[0].u_gate.u_icg`` at 144 ps and then three buffers),
while an ungated flop passed a padding buffer of fanout 1.

Trials
------

Each line is the tree's own estimate at SS without derates, after the tree
stage. The trials ran on the same placement in scratch folders.

=============================================  ==============  =====  ======  ============
Tree                                           Insertion, ps   Skew   Levels  Hold buffers
=============================================  ==============  =====  ======  ============
LVT buffers (this run)                         256.6-272.6     16.0   9       2,870
SLVT buffers                                   229.6-247.6     18.0   8       2,508
SLVT, leaf slew 50 ps                          219.9-238.0     18.1   6       3,527
SLVT, leaf slew 60 ps                          222.5-239.6     17.2   7       2,067
SLVT, gates may be copied (kept as dont_use)   229.6-247.6     18.0   8       2,508
SLVT, gates may be copied and sized            202.5-219.2     16.8   7       1,982
the same, leaf slew 55 ps                      191.4-217.5     26.1   6       1,642
=============================================  ==============  =====  ======  ============

Hold buffers are those of the tree stage alone. A slower leaf slew saves
levels but not insertion, and spreads the tree. Letting the tree builder
copy and size the clock gates saved most: it made 99 copies and gave the
gates larger sizes, and the gated branches lost a level. The gates are kept
out of synthesis by ``DONT_USE_CELLS``, which also kept the tree builder
from copying them until the tree stage freed them.

The slice now uses SLVT clock buffers, and every partition's tree may copy
and size its gates (the scheduler has none). route-05 has the result.
route-07 took the copies out again, because the routed netlist could not
be proven equivalent with them.

This run itself ended with 3,479 hold buffers (6.1% of the cell area) and no
detailed-route violation.

=============================  ===============  ===============
Figure (this run, extracted)   SS               FF
=============================  ===============  ===============
insertion                      218.9-266.7 ps   130.2-158.7 ps
skew                           47.8 ps          28.5 ps
WNS setup                      +0.083 ns        +0.157 ns
WNS hold                       +0.011 ns        +0.010 ns
=============================  ===============  ===============
