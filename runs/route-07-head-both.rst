route-07: both partitions on commit a76b172, to GDS
===================================================

Both partitions were built again from synthesis with plain
``make -f tools/tools.mk gds-fas_sched`` and ``gds-fas_slice``, on the RTL
of commit a76b172. Its assertion changes reach the scheduler's netlist
(15,678 cells after synthesis, against 15,286 at 6f8a258), so the scheduler
outline grew to 82.188 x 82.350 um. The slice synthesizes to the same
20,124 cells as before. Since route-03 and route-05 the flow puts a buffer
on every input port (route-06), and both trees are balanced to 10 ps, the
limit that route-05 found for the slice.

Scheduler routing
-----------------

On the new outline detailed routing stopped three violations short, at the
pin edge of ``g_bank[3]``, an R0 credit macro::

    Violations left: 1 Lef58SpacingEndOfLine on M4, 1 Metal Spacing on M4, 1 Short on M4.
    violation type: Short
        srcs: net:_03619_ net:VDD
        bbox = (41.0160, 6.9120) - (41.0520, 6.9360) on Layer M4

The macro is at x = 40.968 um, so these shapes lie 48 to 100 nm inside its
edge. The fakeregfile blocks M4 only from 100 nm inside its pin edge, and
its supply bars start 48 nm inside it. The router dropped a V4 via from the
M5 track 84 nm inside the edge, and its M4 pad reached the end of a bar.

=================================================  =====================
Try                                                Violations left
=================================================  =====================
none                                               3
M4 blocked over the strip                          2,649
M4 blocked on the supply bars' tracks only         359 (scratch)
soft placement blockage over both channels         6
the same, and V4 blocked over the strip            0
=================================================  =====================

Blocking M4 took the tracks that the router needs to reach the pins, at
every pin edge. The channel blockages relieved the channels, whose worst
spot fell from 113% to 98% of what detailed routing can fill, but left the
same faults. Blocking only the V4 cut over the strip, from the pins' inner
edge to the M4 blockage, cleared them. Both are kept: the V4 blockage in
``flow/common/route.tcl``, for any macro whose M4 blockage leaves such a
strip, and the channel blockages in ``flow/fas_sched/macros.tcl``. Whether
the V4 blockage alone suffices was not tried. The slice's SRAMs block M4
over their pins, so they get no V4 blockage.

Slice clock gates and equivalence
---------------------------------

The slice first went through with the tree of route-05, whose clock gates
the tree builder may copy. The equivalence check of its routed netlist
against the RTL then gave no verdict, because it found no partner for the
92 copies::

    diagnosis: registers without partner (clock gates): candidate
      clone_10_u_egress_g_held_1__g_half_0__u_gate_u_icg, ... and 88 more
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 256 s

The tree may now size the gates but not copy them. The check then proved
the routed netlist equivalent, and the scheduler's too (8 s). The 13 large
gates became ICGx8DC and ICGx6p67DC cells. Without the copies the slice's
tree is some 35 ps slower:

===========================  ==================  ==================
Slice tree                   With gate copies    Gates sized only
===========================  ==================  ==================
tree's estimate, SS          209.6-220.5 ps      244.5-254.9 ps
insertion, SS, extracted     179.6-209.9 ps      201.3-252.6 ps
skew, SS, extracted          30.3 ps             51.3 ps
insertion, FF, extracted     112.5-136.0 ps      130.3-162.1 ps
hold buffers                 2,513 (4.5%)        2,882 (5.0%)
equivalence, routed          no verdict          equivalent
===========================  ==================  ==================

The tree builder balances to its own estimate, which prices the trunks by
the layers they will be routed on, and ``set_wire_rc -clock`` does not
change it: a run with the clock wires estimated on M6 and M5 built the same
tree to the picosecond. Right after the tree, the timer's estimate already
spreads the slice's registers over some 33 ps, against the builder's
10.4 ps, and the extracted layout over 51 ps. The latest register
(``u_egress.beat_data[252]``) hangs behind two slow stages, a BUFx6f that
drives 30 fF and a BUFx8 that drives 22 fF (46 and 50 ps), and the earliest
(``u_ingress.stage_data[141]``) behind a padded branch that routed faster
than the builder expected.

Results
-------

Timing is with extracted parasitics. Insertion and skew are read without
the derates, from the clock port with the SDC's driving cell on it.

=================================  ===================  ===================
Figure                             fas_sched            fas_slice
=================================  ===================  ===================
die, um                            82.188 x 82.350      185.598 x 90.180
cells (taps and fill out)          18,640               24,454
utilization                        65.2%                62.5%
hold buffers                       1,640 (5.3%)         2,882 (5.0%)
WNS setup, SS                      +0.017 ns            +0.039 ns
WNS setup, FF                      +0.137 ns            +0.148 ns
WNS hold, SS                       +0.014 ns            +0.015 ns
WNS hold, FF                       +0.010 ns            +0.010 ns
TNS setup and hold                 0                    0
insertion, SS                      131.2-160.2 ps       201.3-252.6 ps
skew, SS                           29.0 ps              51.3 ps
insertion, FF                      77.0-96.2 ps         130.3-162.1 ps
skew, FF                           19.2 ps              31.8 ps
tree, at its estimate              152.9-155.6 ps       244.5-254.9 ps
global route, edges over 75%       5                    189
detailed route violations          0                    0
equivalence of 6_final.v           equivalent           equivalent
=================================  ===================  ===================

The global-route row counts gcell edges that carry more than the derated
capacity. Each has free tracks, and no edge is short of real tracks. In
the slice they lie mostly on M6, the only horizontal layer open over the
SRAM row, and its worst spot is 107% of what detailed routing can fill.

The scheduler's worst setup path is in the booking logic
(``u_book.plane_excess[28]`` to ``u_book.continues[4]``, +17.0 ps), and its
worst hold path a scan shift hop (+10.1 ps at FF). The slice's worst setup
path is a scan output (+39.4 ps), and its worst hold path a shift between
two entries of an egress queue (+10.5 ps at FF).

Both partitions' views were written from ``6_final`` with the extracted
SPEF, one corner a session. The slice's SS view gives a clock tree path of
241 to 262 ps, its FF view 157 to 167 ps; the scheduler's 139 to 169 ps and
88 to 101 ps, over the range of input slews. The CI pieces (flow checks,
equivalence at global placement, floorplan check) pass on both.

Open
----

The slice's tree misses its budget: 253 ps of insertion against 200 ps and
51 ps of skew against 30 ps at SS. The copies of the clock gates brought it
to 210 ps and 30 ps but cannot be proven equivalent as they are named. Some
20 ps of every insertion figure is the SDC's BUFx4 driving cell charging
the wire from the clock port to the root buffer, which the top's own
driver and the timing views do not have. DRC of the GDS, LVS and IR drop
were not run, and all SRAM timing rests on typical-only views.
