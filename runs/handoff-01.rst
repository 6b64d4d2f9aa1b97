handoff-01: stand-alone constraints and view checks for the chip
==================================================================

The sign-off constraints of the top count every port delay from
``at_mean_arrival``, a helper of the sign-off installation, which the chip
team does not have. We now write one stand-alone constraint file per mode and
corner (``flow/constraints/handoff/fas_top_{func,shift}_{ss,tt,ff}.sdc``),
in which a virtual clock (``fclk_ports``, ``sclk_ports``) with a source
latency stands for the helper's reference register. The files are written by
``scripts/handoff_sdc.py`` from timing sessions of the routed top of
fas_top-08 (``build/fas_top/6_final.odb`` and ``.spef``, each corner with
the partitions' views of that corner, as the top's views are made). Two
checks come with them, and ``make handoff`` now copies the files and runs
both (``make handoff-check``).

Port reference
--------------

The helper picks ``u_crossbar.plane_data[770]$_SDFF_PP0_/CLK`` at every
corner and in both modes. Its arrivals below are read off the input paths,
because the helper's own ``report_arrival`` figures lie about 7 ps above
what the paths use.

======  ==========  =========  ==============
Corner  Early (ps)  Late (ps)  Helper's mean
======  ==========  =========  ==============
SS      371.859     429.648    408.3
TT      279.775     321.817    307.9
FF      228.331     261.456    251.4
======  ==========  =========  ==============

The latency is set with ``-source``, because a virtual clock's network
latency is dropped once the clocks are propagated behind the tree.

Reconvergence credit on outputs
-------------------------------

With a reference pin on the block's own tree, the timer gives every output
a reconvergence credit for the tree that its launch register shares with the
reference register, and gives the inputs none. The credit is 14.9 to 57.8 ps
at SS, 10.6 to 42.0 ps at TT and 8.3 to 33.1 ps at FF. A plain virtual clock
earns none, so with the budgets alone the output slacks would lie up to
57.8 ps below the sign-off's. The generator now reads each output's credit from the
worst path and writes that output's delays as the budget less the credit,
grouped by value, in a section of their own.

Note that the credit is not real for the chip, whose registers sit on its
own tree. Without it the outputs still meet, with 137.7 ps of setup slack at
SS (``ahb_hrdata[10]``) and 31.8 ps of hold slack at FF
(``plane3_data[105]``), against 175.7 ps and 58.3 ps with it.

Slack check
-----------

``make handoff-sdc-check`` times the routed top once with each constraint
file in each of the six sessions and compares the worst setup and hold slack
of every port. It fails on a difference over 1 ps, a missing port, a port
timed with one file only, or a line that it can't read.

=========  =====  ==========  ==================  =========  =================
Session    Ports  Setup ends  Worst setup diff.   Hold ends  Worst hold diff.
=========  =====  ==========  ==================  =========  =================
func SS    3940   3896        -0.001 ps           3895       -0.001 ps
func TT    3940   3896        +0.001 ps           3895       -0.000 ps
func FF    3940   3896        +0.001 ps           3895       -0.000 ps
shift SS   3940   3896        -0.001 ps           3895       -0.001 ps
shift TT   3940   3896        +0.002 ps           3895       -0.000 ps
shift FF   3940   3896        -0.000 ps           3895       -0.000 ps
=========  =====  ==========  ==================  =========  =================

The 44 ports without a setup check (20 ``ahb_haddr``, 22 ``ahb_hwdata``
and one ``ahb_htrans`` bit that the slave does not read, and ``scan_en``,
held by case analysis) are unconstrained with either file.

View check
----------

``make handoff-view-check`` reads the top's LEF and SS or FF Liberty in a
fresh session, in a generated wrapper with a launch register and a
``BUFx4_ASAP7_75t_R`` before every input and a capture register behind every
output (10 fF on each output net). The wrapper's registers hang on a clock
port of their own with the stand-alone file's early and late latency, and
the block's clock pin gets the file's driving cell. For every port, the
wrapper's slack must equal the sign-off slack of the routed top plus the
budget, less what the wrapper's own register takes (clock to output and
buffer for inputs, setup or hold time for outputs), within 20 ps.

======  =============  =====  ============  ==================
Corner  Check          Ports  Outside (ps)  Worst difference
======  =============  =====  ============  ==================
SS      input setup    1253   123.2         +15.8 ps
SS      input hold     1253   102.8         -9.7 ps
SS      output setup   2642   38.7          -4.8 ps
SS      output hold    2642   6.8           +2.2 ps
FF      input setup    1253   56.8          +5.6 ps
FF      input hold     1253   49.7          -5.2 ps
FF      output setup   2642   11.9          -3.2 ps
FF      output hold    2642   0.2           +4.7 ps
======  =============  =====  ============  ==================

The outputs and the partitions' inputs agree within 6 ps. The inputs into
the top's own registers (credit, AHB and one scan input) do not. There the
timing view is optimistic by 5 to 16 ps at SS and about 5 ps at FF, on
setup and hold alike, which is why the tolerance is 20 ps. The check runs in
mode func only, because the views are written from that mode.

The same target checks the LEF's pins. Every one of the 3,941 signal pins
lies on its edge and layers as the floorplan gives them.

=====  =====  =======  ================================
Edge   Pins   Layers   Ports
=====  =====  =======  ================================
west   1088   M4, M6   ``host*``
east   2736   M4, M6   ``plane*``, ``credit*``
south  117    M5, M7   ``clk`` (M7), ``rst_n``, ``ahb_*``, ``scan_*``
=====  =====  =======  ================================

Bad inputs
----------

Each check fails on the inputs kept under ``tests/cases/``.

* ``make handoff-sdc-check HANDOFF_SDC_DIR=tests/cases/handoff_sdc HANDOFF_SESSIONS=func_ss``
  reads the SS file with ``host0_valid`` 5 ps later and fails:
  ``func_ss: host0_valid setup slack 123.719 with sign-off, 118.719 stand-alone (-5.000 ps)``.
* ``tests/cases/handoff_views/late_reference.sed`` moves the SS late latency
  30 ps later. With the file so changed in ``HANDOFF_SDC_DIR``, the view
  check fails on 3,875 ports (input setup -27.7 ps, output hold -28.3 ps).
* ``tests/cases/handoff_views/moved_pin.sed`` puts ``host0_valid`` on M5.
  With the LEF so changed in ``HANDOFF_LEF``, the view check fails:
  ``host0_valid: M5 shape at (0.0, 11.136) lies on west, wanted west on M4/M6``.

What is not checked
-------------------

The files and checks were made from 6_final, from which the present views
come. Once the top is taken from a later stage, ``make handoff-sdc`` must
write the files again, and ``make handoff-check`` fails until it does. The
sessions are the router's timer, as for the views. The sign-off command's
own sessions, which run OpenSTA, were not compared.
