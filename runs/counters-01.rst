counters-01: the plane frame counters as an ECO on the routed top
=================================================================

Release 1.1 adds ``PLANE_FRAMES[0..7]`` to the released top without
touching its RTL or scripts. ``make counters-sources`` applies the patches in
``eco/counters/`` to a copy of ``rtl/`` and ``tb/``, synthesis runs on the
copy with the 1.0 script, and ``make counters-fas_top`` runs
``scripts/eco_cones.py`` and then the stage ``flow/fas_top/counters.tcl`` on
``build/fas_top/7_eco``. These attempts ran on the routed 1.0 top of the
release build signoff-03, at 8 threads unless noted; the clean build of 1.1
is signoff-04.

What the edits are
------------------

Synthesis of the patched top gives 17,972 cells, 4,413 of them registers,
against 16,478 and 4,141 for 1.0. A structural match of the two netlists
found almost nothing in common outside the registers (2,490 registers with a
different cone), because the synthesis restructures the whole top when one
module changes. The script therefore simulates both netlists on two sets of
1,792 random patterns at the outputs of the registers, partitions and ports,
at densities of ones from 2% to 98% so that wide AND and OR terms toggle. A
register whose D input computes the same in both is unchanged. Only the 32
``ahb_hrdata`` flops change, and 272 registers are new. Their whole cones are
copied from the patched netlist down to registers, partitions and ports, and
the gates of the old read mux that nothing reads any more are removed.

============================================  =========
Edit                                          Count
============================================  =========
new registers (8 + 8 pulse flops, 256 count)  272
changed registers (read data)                 32
gates copied from the patched netlist         1,554
routed gates removed                          372
new leaf buffers and their branch buffer      7 and 1
flops that follow a new one on a scan chain   12
============================================  =========

Before it writes the edits, the script builds the edited netlist and
simulates it against the patched one at every register and output, on both
sets of patterns, and it stops if a new cell would read a net whose buffer
the sweep removes. The netlist that the edits alone give (the routed top with
``edits.tcl`` sourced, before any repair) was proved equal to the patched
reference by the equivalence checker in about a minute, and matched it at
every register on two further sets of patterns.

Attempts
--------

1. New cells at the middle of their routed neighbours, so the counters went
   into the slave. The slave is dense and sits in the crossbar column: 1,419
   cells moved over 12 rows to legal places, global routing was at 128% of
   capacity at (204, 137) um, and the router began with about 10,000
   violations. The new registers and their cones now go into a box east of
   the slave at half density (19.2 um square at x = 229 um). Routing then
   peaked at 122% in one 2 um tile and began with 2,662 violations, all
   gone after its passes.
2. The seven new leaf buffers hung on the branch net above the slave took
   it from 10 to 17 pins. The new flops became the latest sinks of the top,
   448.5 ps against 429.4 ps (nominal SS), and the 1.0 leaves below that
   branch moved later. The leaf buffers now hang on a branch buffer of their
   own, which adds one pin to the net above it; the latest sink is then a
   1.0 flop at 431.3 ps.
3. Hold repair of every net on the layout's own extraction padded 1.0 paths
   that sign-off had closed (54 ends, 1,165 buffers), because that
   extraction reads some port paths 1 to 2 ps worse than sign-off's. The
   first repair now touches only the new nets and the 1.0 nets that a new
   cell reads; a later round pads any net, but only ends under the 10 ps
   closure margin.
4. The repair keeps slack in hand by default, and padded 1,359 buffers to
   mend 3 ends. It now runs with ``-hold_missed_only``, as the 1.0 hold ECO
   does, and setup repair with ``-skip_cell_moves``, so that no cell moves
   and the clock tree stays.
5. Setup at SS read -15 ps on the routed counters (a 32-bit increment behind
   an ``SDFHx1``) after a repair to 0 on the placement's estimate. Setup is
   now repaired with 30 ps in hand (``eco_setup_margin``), and again after
   routing if it misses.
6. The first sweep removed gates that the timeout and weight registers still
   read, and sign-off's ``frozen`` check showed changed logic at 18 registers
   (the layout's own checks passed). The sweep counted a removed load twice.
   The second version left one new gate reading a net whose buffer it had
   removed, and the equivalence checker rejected the netlist (an undriven
   net). Both are fixed, and the simulation check above runs on every build.
   A copy of the script with the first sweep stops with "246 gates of the
   edited netlist are in a loop or undriven".
7. The third version cut the copied cones wherever a net of the patched
   netlist had the same values as a routed net on both sets of patterns, and
   copied 1,392 gates. The equivalence checker gave no answer on it in 768 s,
   and a third set of patterns showed ``ahb_hrdata[19]`` and ``[20]`` wrong:
   one decode term of the old read mux (``_18739_``) had been taken for a new
   one that differs from it for some offsets and counter bits, which none of
   the 3,584 patterns had hit. The cones are now copied whole down to
   registers, partitions and ports, and patterns only decide which
   registers changed. The equivalence checker proves that netlist in about a
   minute; the released 1.0 top passes the same job in 20 s.

Result of the last attempt
--------------------------

At 8 threads the stage added 2,226 cells (272 flops, 320 repair and hold
buffers, 8 clock buffers and the copied gates) with no router violation and
no antenna fault, in about 7 minutes. Global routing peaked at 117% in one
2 um tile beside the slave. On the layout's extraction, setup at SS was
+69.9 ps and hold +7.2 ps after the first round, +10.7 ps after the second,
which padded 3 ends (the slave's address flops). The new and touched nets
hold 52.1 mm of wire, and the eight pulses 1,369 um with their buffers. The
clean build of 1.1 (signoff-04) gave this layout again byte for byte.

=====================================  ============  =============
Reading (layout's extraction)          7_eco         8_counters
=====================================  ============  =============
setup at SS                            +89.7 ps      +69.9 ps
hold at SS                             +39.4 ps      +48 ps
hold at FF                             +10.6 ps      +10.7 ps
latest clock sink, nominal SS          429.4 ps      431.1 ps
hold cells                             2,312         2,315
cells added                            n/a           2,226
=====================================  ============  =============

Sign-off's figures, flat timing and the other checks of 1.1 come from the
clean build (signoff-04).
