route-02: scheduler routing faults at the register file pins
=============================================================

The first runs of the new make targets (``make -f tools/tools.mk
gds-fas_sched``) started again from synthesis, because the scheduler RTL had
changed since partitions-04. The outline came out two sites narrower
(81.810 um against 81.918 um), which moved the macros by one site. Global
routing had no overflow, but detailed routing no longer closed::

    Violations left: 211 Metal Spacing on M4, 155 Short on M4, 102 Lef58EolKeepOut on M4,
      54 Lef58SpacingEndOfLine on M4, 53 Corner Spacing on M4, ...
    [WARNING DRT-9910] 585 violations are left after 6 rounds; this layout does not close.

Every one of them lies at x = 40.74 to 40.81 um, along the west edge of the
two credit register files placed in R0, whose M4 pins face the channel. The
macros' M4 supply bars start 24 nm east of those pins::

    violation type: Corner Spacing
        srcs: net:_03581_ net:VDD
        bbox = (40.7390, 1.4640) - (40.7620, 1.4880) on Layer M4

The route stage now stops when violations are left. It keeps the database
for a look but writes no DEF, so the later stages cannot start from it. It
stopped this run::

    Route: 585 violations and 0 antenna faults left (reports/5_route_drc.rpt)

Cause
-----

The macros block M1 to M4 but not M5, so the router may drop a V4 via from
an M5 track straight onto a pin. The M4 end of that via then reaches the
gap between the pin and the supply bar. Where the placement of route-01
had routed clean, no M5 track crossed the R0 pins. After the move one did.

==========================  ==================  ===================  ==========
R0 macro x (pin edge)       M5 track in pin     M3 track in pin      Violations
==========================  ==================  ===================  ==========
40.768 um (route-01)        no                  no                   0
40.714 um                   yes, +2 nm          yes, +11 nm          585
40.947 um                   yes, +9 nm          no                   649
40.728 um (route-03)        no                  at its east edge     0
==========================  ==================  ===================  ==========

The third row was a first fix that kept M3 tracks off the pins. M3 is
blocked over the whole macro, so it changed nothing, and the count rose.
The macro placement now moves each R0 macro east by less than one M5 pitch
(48 nm), until its pins lie midway between two M5 tracks
(``clear_of_tracks`` in ``flow/common/macro_grid.tcl``). The sequence
macro, which abuts the north R0 macro, moves with it, and the channel
grows by at most 48 nm. The slice's R0 macros are placed the same way.

The MY macros, whose pins face east, had an M5 track inside their pins in
both failing runs and showed no violation there. They are left as they are.
