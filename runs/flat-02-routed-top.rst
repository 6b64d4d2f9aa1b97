flat-02: flat timing and clock report of the routed design
==========================================================

Both levels were timed flat from their routed netlists and extracted SPEF:
the top of fas_top-08 (as rebuilt with the straps over the partitions'
middles and the partitions' tap cell) and the partitions of route-08 (slice) and route-09
(scheduler), each partition instance read at its own path. Five sessions
ran (``make flat-timing``): SS and FF in modes func and shift, and TT in
mode func for the latency that the integration notes publish. A session
takes about 15 s.

Port budgets
------------

The first sessions on the routed top failed hold on 4 paths at SS and 33 at
FF, all from input ports (``ahb_haddr[7]`` into ``u_ahb.offset[5]`` at
-13.8 ps, ``scan_in[1]`` into a slice's first scan flop at -8.7 ps, credit
inputs into the top's credit FIFOs). The top's own timing met them. Read
flat, the constraints' helper takes every register of both levels into the
mean clock arrival that the port budgets count from, and chose a slice flop
at 228 ps (FF) as the reference, where the top's sign-off, which sees the
partitions as views, takes the top's own registers. The flat script now
limits the helper to the top's registers, so that the port budgets mean the
same in both readings. No register-to-register path failed in either
reading.

Timing
------

=========  ============  ==========  ==========  ===============
Session    Setup worst   Setup TNS   Hold worst  Unconstrained
=========  ============  ==========  ==========  ===============
SS func    +0.024 ns     0           +0.033 ns   44
FF func    +0.305 ns     0           +0.002 ns   44
SS shift   +1.089 ns     0           +0.033 ns   44
FF shift   +1.132 ns     0           +0.002 ns   44
TT func    +0.246 ns     0           +0.016 ns   44
=========  ============  ==========  ==========  ===============

The worst setup path at SS is inside the scheduler, from
``u_book.plane_excess[50]`` to ``u_book.continues[7]`` (+23.5 ps). The worst
hold paths are ``scan_in[3]`` into a slice's first scan flop at FF (+1.7 ps)
and, at SS, the scheduler's ``waited`` counter into a descriptor queue
entry (+33.4 ps). Of the 44 unconstrained endpoints, 43 are AHB inputs that
drive no logic (address and data bits that the register map does not
decode) and one is the reset synchronizer's first stage, which has no hold
check. The 53 drivers without parasitics are dangling outputs inside the
partitions (full adders' carry outputs), which the SPEF does not hold.

Clock
-----

Insertion from the ``clk`` pin without derates, at SS (min and max of every
sink, mean of their midpoints):

===============  ======  ========  ========  ========  ===================
Group            Sinks   Min, ns   Mean, ns  Max, ns   Below its clk pin
===============  ======  ========  ========  ========  ===================
u_slice0, 1      7,491   0.370     0.390     0.417     0.174 to 0.216
u_slice2, 3      7,491   0.358     0.379     0.405     0.174 to 0.216
u_sched          3,322   0.382     0.395     0.414     0.119 to 0.141
slice SRAMs      16      0.367     0.389     0.411     0.182 to 0.210
scheduler SRAMs  10      0.394     0.405     0.416     0.130 to 0.144
top's flops      4,141   0.391     0.408     0.424
===============  ======  ========  ========  ========  ===================

The flat skew is 65 ps at SS, 49 ps at TT and 44 ps at FF, over 37,453 sinks,
and the largest insertion is 424 ps at SS. ``make flat-clock`` holds these to
the limits of 595 ps and 100 ps at SS and FF, and passed all 18 items. It
failed once on a summary cut short (``unparsed line``), and on the placed
top without a trunk (flat-01).

Margins
-------

Hold at FF has 1.7 ps of margin in the flat reading, on a port path into a
slice. The partitions' own hold repair keeps 10 ps, and the flat reading of
a slice's internal paths stayed within that. TT and crosstalk are not part
of sign-off's timing, and the SRAM arcs rest on typical-only views with a
10% derate, so figures through an SRAM are estimates.
