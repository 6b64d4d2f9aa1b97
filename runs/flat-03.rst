flat-03: flat timing of the closed design, with the port reference on the top
=============================================================================

Both levels were timed flat from the routed netlists and SPEF of signoff-02
(the partitions' ``6_final`` and the top's ``7_eco``), five sessions of
``make flat-timing``: SS and FF in modes func and shift, and TT in func.

The port reference
------------------

Port budgets count from the mean clock arrival at the top's own registers,
as in the top's sign-off. flat-02 meant to limit the constraints' reference
to those registers by replacing a procedure of the sign-off installation,
but the layout tool keeps that installation's procedures as it loaded them,
so the replacement did nothing. The reference was a slice register,
``u_slice1/u_ingress.in_data[0]``, whose clock arrives 12 ps before the top's
mean at FF, and every input port's hold read 12 ps worse than in the top's
sign-off. The flat script now reads the constraints with its own procedure,
which takes the mean over the top's registers alone, and stops if the
reference is not one of them. On flat-02's layout it first stopped::

    Error: flat_timing.tcl, 115 flat timing: port budgets count from
    u_slice1/u_ingress.in_data[0]$_DFF_P_/CLK, which is not a register of the top

and with its own procedure it took ``u_crossbar.plane_data[253]`` at a mean
of 251 ps at FF, where the worst hold, ``scan_in[3]`` into a slice's first
scan flop, went from +1.7 ps to +8.2 ps.

Results
-------

============  =============  ============  ========================================
Session       Setup worst    Hold worst    Port reference (mean arrival)
============  =============  ============  ========================================
SS func       +0.026 ns      +0.038 ns     ``gen_credit[7].u_credit.sched_limit[5]`` (414 ps)
FF func       +0.302 ns      +0.012 ns     ``u_crossbar.plane_header[215]`` (257 ps)
SS shift      +1.096 ns      +0.038 ns     as SS func
FF shift      +1.137 ns      +0.012 ns     as FF func
TT func       +0.237 ns      +0.023 ns     ``gen_credit[2].u_credit.sched_dest[4]`` (313 ps)
============  =============  ============  ========================================

The worst hold at FF, +11.5 ps in both modes, is a scan path inside the
slices (``u_bank_even.g_entry[3]`` to ``g_entry[2]``, bit 105), which the
slice's own repair now keeps over 10 ps. Before the ECO, the same netlists
of the partitions with the routed top ``6_final`` read hold at -1.7 ps at
FF (``ahb_haddr`` into ``u_ahb.offset[4]``) and +9 ps at SS, so every hold
path now meets the specification's closure margin of 10 ps, flat, at SS and
FF in both modes. The worst setup is inside the scheduler at SS.

Clock
-----

===============  ======  ==========  ==========  ==========  ==================
Group            Sinks   Min, ns     Mean, ns    Max, ns     Below its clk pin
===============  ======  ==========  ==========  ==========  ==================
u_slice0, 1      7,491   0.370       0.389       0.419       0.174 to 0.218
u_slice2, 3      7,491   0.357       0.376       0.406       0.174 to 0.218
u_sched          3,322   0.381       0.394       0.412       0.117 to 0.140
slice SRAMs      16      0.365       0.387       0.407
top's flops      4,141   0.395       0.413       0.429
===============  ======  ==========  ==========  ==========  ==================

Insertion at SS is at most 429 ps, and the flat skew 72 ps at SS, 56 ps at
TT and 49 ps at FF, against the limits of 595 ps and 100 ps. ``make
flat-clock`` passed all 18 items on these sessions. The sessions take about
15 s each.

Not covered: crosstalk, and the SRAMs' own arcs, which rest on typical-only
views with a 10% derate.
