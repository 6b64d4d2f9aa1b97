eco-01: hold ECO on the routed top
==================================

The hold ECO (``make eco-fas_top``, ``flow/fas_top/eco.tcl``) ran on the
routed top of signoff-02 as a stage of its clean build. It reads
``6_final`` with sign-off's parasitics at SS and FF, which the Makefile
takes from a timing run of the sign-off command on ``6_final``
(``build/signoff/fas_top-route``). It then puts delay cells on every end
under 12 ps of hold slack in mode func, which also times the scan paths into
SI, legalizes the new cells with every other cell locked, reroutes the
touched nets, lays fill again, and writes ``7_eco``, from which the GDS, the
views and sign-off take the top.

Before and after
----------------

=====================================  ================  =============
Reading                                Before (6_final)  After (7_eco)
=====================================  ================  =============
sign-off, hold at SS, func and shift   +10.1 ps          +42.0 ps
sign-off, hold at FF, func and shift   -1.0 ps           +12.4 ps
sign-off, setup at SS                  +89.0 ps          +89.0 ps
flat, hold at SS, func and shift       +9 ps             +38 ps
flat, hold at FF, func and shift       -1.7 ps           +11.5 ps
flat, setup at SS                      +26 ps            +26 ps
hold cells at the top                  1,896 (3.43%)     2,312 (4.10%)
=====================================  ================  =============

Sign-off's figures before the ECO come from its timing run on ``6_final``
(``build/signoff/fas_top-route``), those after from its whole run on
``7_eco`` in signoff-02. Flat timing reads the flow's own extraction of the
top; flat-03 has the sessions after the ECO.

The ECO found 438 ends under 12 ps in its own reading, which takes the
partitions' views and sign-off's parasitics and reads the worst at -2.8 ps
(``u_ahb.offset[4]``), and put 416 delay cells on them, resizing none. The
router left no violation and no antenna fault. The stage took about a minute
on 8 threads, 37 s of it in its steps (hold repair 2 s, detailed routing and
extraction the rest).

The worst flat hold before the ECO was an AHB address bit into the slave's
offset register at FF. After it, the worst flat hold at FF is a scan path
inside the slices (+11.5 ps), which the ECO cannot touch, and every path of
the top meets 12 ps.

Frozen
------

Sign-off's ``frozen`` check compares ``7_eco`` with ``6_final``. It passed
ports, clock tree, logic (only buffers added), placement (no start cell
moved), pins, pin order and outline, and counted 416 cells added, none
removed, resized or moved, and 837 nets rerouted. In a first build its ``except`` entry
for fill failed, because fill that is laid again counts as no change; the
entry was taken out.

Procedure for later hold fixes
------------------------------

Route the top, run the sign-off command's timing on ``6_final`` for its
parasitics, and run this stage. ``make layout`` does all three. The margin is
``eco_hold_margin`` in ``flow/fas_top/settings.tcl``.
