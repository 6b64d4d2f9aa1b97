route-05: slice to GDS with copied clock gates
==============================================

The slice went from synthesis to GDS with ``make -f tools/tools.mk
gds-fas_slice`` on the RTL of commit 6f8a258, with the tree of route-04's
last trial: SLVT clock buffers, and clock gates that the tree builder may
copy and size. It took 1 min 33 s at 4 threads, 10 s of it in detailed
routing.

Routing spreads the tree
------------------------

With a skew limit of 25 ps the tree's estimate was 202.5 to 219.2 ps, but
on the extracted layout the flops spread over 45 ps. The global-route
estimate spreads the tree further still, so the hold repair on the global
routes added another 1,386 buffers. Two fixes were tried, each through to
extraction.

=====================================  ===============  ===============  ============  =======
Tree (extracted, no derates)           Insertion, SS    Insertion, FF    Hold buffers  WNS, SS
=====================================  ===============  ===============  ============  =======
skew limit 25 ps                       167.0-211.8 ps   103.7-144.6 ps   3,396 (6.2%)  +0.095
skew limit 25 ps, no clock NDR         169.1-209.6 ps   107.3-137.3 ps   3,047 (5.6%)  +0.092
skew limit 10 ps (this run)            188.8-222.1 ps   119.8-143.5 ps   2,982 (5.3%)  +0.101
=====================================  ===============  ===============  ============  =======

Without the non-default rule on the upper clock nets the insertion hardly
moved. A skew limit of 10 ps raised the insertion by 10 ps and brought the
skew from 45 to 33 ps at SS and from 41 to 24 ps at FF, so the slice now
uses it (``CTS_MAX_SKEW`` in ``flow/fas_slice/config.mk``). The tree
made 47 gate copies, has 434 buffers and 8 levels::

    [INFO CTS-0901]  Latency 220.5 - 229.9 ps, skew 9.4 ps, largest slew at a register 37.9 ps

The late side after routing is still a gated bank entry
(``u_bank_odd.g_entry[1]``), and the early side an ungated egress counter.
With the 5% derates, the arrivals read 198.7 to 246.4 ps after the tree,
194.4 to 266.2 ps on the global routes and 179.4 to 233.2 ps extracted.

Result
------

==========================  ============  ============  ============  ============
Figure                      Placement     Tree          Global route  Extracted
==========================  ============  ============  ============  ============
WNS setup, SS, ns           +0.094        +0.088        +0.103        +0.101
WNS setup, FF, ns           n/a           +0.160        +0.168        +0.173
WNS hold, SS, ns            not timed     +0.015        +0.018        +0.017
WNS hold, FF, ns            not timed     +0.010        +0.011        +0.009
TNS setup and hold          0             0             0             0
cells (taps and fill out)   21,088        23,485        24,558        24,558
hold buffers                0             1,909         2,982         2,982
hold buffer area            0             3.4%          5.3%          5.3%
utilization                 60.6%         62.1%         62.6%         62.6%
==========================  ============  ============  ============  ============

The worst setup path is still a scan output (chain 0, +101 ps). The worst
hold path at FF runs from the write queue into the egress held beats
(``u_bank_even.g_entry[0].data[3]`` to ``u_egress.g_held[1].g_half[0].beat[245]``,
+9.0 ps).

Global routing has no overflow of real tracks, but after the repair 163
gcell edges carry more than the 25% derated capacity, most of them on M6
(47% used). M2 and M4 are blocked over the SRAM row, so east-west wiring
across the slice has only M6. Detailed routing ended with no violation.

Open
----

Insertion is 222 ps at SS against the budget of 200 ps, and skew 33 ps
against 30 ps. The figures include some 20 ps at the clock port, where
the SDC's BUFx4 driving cell charges the wire to the root buffer. The top
drives the pin itself, and the timing views leave that driving cell out.
The copied gates left the routed netlist unprovable, and route-07 took
them out again. DRC of the GDS, LVS and IR drop
were not run, and the SRAM timing rests on typical-only views.
