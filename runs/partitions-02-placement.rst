partitions-02: floorplan and placement of the slice and the scheduler
=====================================================================

The partitions ran through floorplan, global placement with scan stitching,
and placement with design and setup repair. The slice netlist had 20,124
cells and 7,491 registers, the scheduler 15,307 and 3,322. Timing is at SS
with scan flops, clock gates, 5% OCV, the SRAMs' 10% derate and 35 ps of
setup uncertainty, with ideal clocks.

Outlines
--------

The outline follows from the synthesized cell area at 56%, counted as the
specification counts it: the cells against the core less the macros. The
slice's height is set by the SRAM (84 um and 2 um of rows above and below,
326 rows), so its width follows from the area. The scheduler is square. The
core sits 1.08 um inside the die.

==========  ===============  =================  ================  =================
Level       Cell area, um2   Macro area, um2    Core, um          Die, um
==========  ===============  =================  ================  =================
fas_slice   3,422.8          5,617.9            133.27 x 88.02    135.43 x 90.18
fas_sched   2,209.6          1,357.7            72.79 x 72.90     74.95 x 75.06
==========  ===============  =================  ================  =================

A first version counted the macros into the utilization, as
``initialize_floorplan -utilization`` does. That made the slice
185.6 x 90.2 um, with its cells at a third of the room left beside the
macros. It placed and met timing, but it spent die area that the
specification does not allow, so the outline now follows the
specification's rule.

==========  ===========================  ===========================
Level       Macros counted (first)       Specification's rule
==========  ===========================  ===========================
fas_slice   185.60 x 90.18, WNS +0.094   135.43 x 90.18, WNS +0.154
fas_sched   81.86 x 82.08, WNS +0.059    74.95 x 75.06, WNS +0.056
==========  ===========================  ===========================

The slice comes out 35 um narrower than the first cut of 170 um and the
scheduler 10 um smaller than 85 um. Both move with the RTL.

The first floorplan also capped the density in the SRAM channels at 60%.
The legalizer took the cap as a hard blockage, so the channels stayed empty,
and in the narrow slice it left too few sites::

    [INFO DPL-0009] Utilization: 83.2%
    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize

The channels are meant for the SRAMs' own logic, so the caps were dropped.
The keep-outs are now the rows cut 1 um beside and 0.54 um above and below
each macro.

Timing at placement
-------------------

==========  =======  ===  ==========================================================  =====
Level       WNS, ns  TNS  Worst path                                                  SLVT
==========  =======  ===  ==========================================================  =====
fas_slice   +0.154   0    ``u_egress.beat_data[213]`` to output ``beat_data[213]``    0.8%
fas_sched   +0.056   0    ``u_book.plane_excess[22]`` to ``u_book.continues[3]``      8.1%
==========  =======  ===  ==========================================================  =====

Both meet the target of -0.059 ns with margin, so no RTL path has to be
reported. The slice's worst ends are beat outputs, whose flops sit in the
egress logic east of the SRAM row; 287 ps of the 441 ps that the budget
leaves are used.

The scheduler's credit loop, from the credit SRAM read through the credit
arithmetic and the choice to the write-back registers, has 90 ps in hand::

    g_bank[0].u_bank.u_sram.u_macro/rclk -> rdata_out[48]    239.8  (218 ps, derated 10%)
    limit - consumed >= beats (FAx1 and 4 MAJx2)              ~370
    plane choice and debit select                             ~380
    g_bank[0].u_bank.write_data[56]/D   arrival 990.5, required 1080.5, slack 90.0

Scan
----

All flops were swapped to ``SDFHx*`` scan flops of the same size and
threshold after the floorplan, and stitched after the first global
placement into four chains: 1,873, 1,873, 1,873 and 1,872 flops in the
slice, and 831, 830, 831 and 830 in the scheduler. The partitions hold no
synchronizer, so no chain can end on a first stage. The chains invert at
every flop, because ``SDFHx*`` has only QN.

Open
----

The slice's routing estimate at global placement is high: the top 1% of its
bins is at 1.049 of the target, and the top 5% at 0.938 vertically (the
scheduler 0.854 and 0.743). Global routing has not been run, so the channels
between the SRAM pairs, each facing 538 pins, are the first place to look.
Scan swapping and repair take the slice's cells from 56% to about 66% of the
room beside the macros.

Hold is not timed, because the clocks are ideal until the tree is built.
The IR drop of the partition grid (stock M5 and M6 strap pitches of 5.4 um,
against a limit of 0.5%) and the clock tree are not run yet. The SRAM timing
rests on typical views only, so SRAM paths are estimates.
