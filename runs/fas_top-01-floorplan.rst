fas_top-01: first floorplan and power grid of the top
======================================================

The first top floorplan placed the four slices and the scheduler from
placeholder abstracts of the planned sizes (slice 170 x 90 um, scheduler
85 x 85 um), with pins on the planned edges, and built the grid with the
stock-like M1/M2 rails, M5/M6 mesh, M7 straps and M8/M9 straps for the bump
patches.

Two faults showed in the grid. First, each 16 um bump patch was drawn as a
bundle of six 1.6 um straps on a 2.88 um step, and pdngen built only every
other strap, without a message. Changing the step showed that it drops any
strap closer than about 2.4 um to the one before it::

    step 2.88: VDD M9 {16.20 17.80} {21.96 23.56} {27.72 29.32} ...   (3 of 6)
    step 3.60: VDD M9 {16.20 17.80} {23.40 25.00} {30.60 32.20} ...   (3 of 6)
    step 4.00: VDD M9 {16.20 17.80} {20.20 21.80} {24.20 25.80} ...   (6 of 6)

A patch is now four 1.6 um straps on a 4.8 um step, which spans exactly
16 um. M8 and M9 allow no strap wider than 2 um, so a single wide strap was
not an option.

Second, global routing warned that VSS had wires outside the die. The M9
straps ran to the core edge, which was the die edge, and were snapped 9 nm
past it. The core now sits 1.08 um inside the die.

=======================================  ================  =================
Figure                                   before            after
=======================================  ================  =================
straps in a 16 um patch                  3 (6 asked)       4 (4 asked)
M9 straps past the die edge              52 of 52          0
check_power_grid, VDD and VSS            connected         connected
=======================================  ================  =================

The IR drop of this grid was not run. The platform gives M8 and M9 no
resistance, so the flow's own analysis needs set_layer_rc first, and the
sign-off's ir check needs the bump patches as power sources.
