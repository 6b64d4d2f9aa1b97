partitions-04: outlines with the macros counted, slice pins on M4
==================================================================

Both partitions were built again from an empty build folder with three
changes: the outline counts the macros into the utilization, the slice's
signal pins are all on M4, and the scan ports take 900 ps budgets in mode
``func``. Timing is at SS with scan flops, clock gates, 5% OCV, the SRAMs'
10% derate and 35 ps of setup uncertainty, with ideal clocks.

Outlines
--------

Sign-off measures utilization as cells, taps and macros over the core. By
that measure the outlines of partitions-02 started at 77% (slice) and 67%
(scheduler), far above the 56% that each partition starts at. The floorplan
now sizes the core so that the synthesized cells and the macros fill 56% of
it. The slice keeps its height of 326 rows (88.02 um, the 84 um SRAM row with
2 um of rows above and below), so its width follows. The scheduler stays
square. For the slice::

    (3,422.8 + 5,617.9) um2 / 0.56 = 16,144 um2
    16,144 um2 / 88.02 um = 183.41 um, rounded up to 3,397 sites = 183.438 um

==========  ==============  ===============  ================  ================  ===========
Level       Cell area, um2  Macro area, um2  Core, um          Die, um           Start
==========  ==============  ===============  ================  ================  ===========
fas_slice   3,422.8         5,617.9          183.438 x 88.020  185.598 x 90.180  55.99%
fas_sched   2,209.6         1,357.7          79.758 x 79.920   81.918 x 82.080   55.96%
==========  ==============  ===============  ================  ================  ===========

Taps add 0.5 and 0.8 points. The slice's cells now take 32.5% of the room
beside its macros, against 56% before.

Slice pins on M4
----------------

At the top, ``u_slice0`` and ``u_slice1`` are mirrored about the x axis. The
M4 and M6 track grids cannot both map onto the top's under that mirror
(fas_top-05), so 272 of the slice's 681 signal pins, those on M6, were off
track in the mirrored copies. The slice now places its signal pins on M4
alone (``IO_PLACER_H = M4``), on the east and west edges only, with the
clock and scan pins among them. All 681 are on M4 and the supply pins stay
on M6.

Scan budgets
------------

The scan ports of both partitions now take 900 ps outside in mode ``func``
(inputs at least 30 ps, outputs at least 0), where they took 588 ps. This
leaves 241 ps inside for the hop from ``scan_in`` to the first flop's SI and
from the last flop to ``scan_out``, which are wires alone, and gives the
top's wire from one partition's chain to the next 659 ps.

Timing at placement
-------------------

==========  =========  =======  ===  ============================================  ======
Level       Cells      WNS, ns  TNS  Worst path                                    SLVT
==========  =========  =======  ===  ============================================  ======
fas_slice   21,108     +0.085   0    last flop of chain 3 to ``scan_out[3]``       0.0%
fas_sched   15,976     +0.053   0    ``u_book.delay[35]`` to ``u_book.continues``  9.1%
==========  =========  =======  ===  ============================================  ======

The slice's scan outputs now bind, because they have 241 ps::

    scan_out[3] (output)                  241.0  156.3   84.7 (MET)
    scan_out[2] (output)                  241.0  154.2   86.8 (MET)
    beat_data[137] (output)               441.0  337.8  103.2 (MET)

The first data path is a beat output, with 103 ps in hand. It had 154 ps in
the narrower slice, where the SRAM row, centred in the core, stood 25 um
closer to the east edge. The
scheduler's worst path runs through the booking logic, 20 gates from
``u_book.delay[35]`` to ``u_book.continues[5]``, and met with 53 ps as before.
Synthesis had 20,124 and 15,307 cells, so repair added 5% and 4%.

Checks
------

The flow checks at global placement found nothing, the equivalence check
proved both global-placement netlists equivalent to the RTL, and the
floorplan check passed on both ``PLACED.def``::

    utilization at start 55.99% (target 56% within 0.5), 56.52% with taps
    scan chains [1873, 1873, 1873, 1872] flops
    check_floorplan: 0 failures

It failed on the placement of partitions-02 (utilization 77.07%, 272 pins
on M6) and on a copy of this one with ``host_data[5]`` moved to M6::

    FAIL pin host_data[5] is on M6, not M4

``signoff run --early`` on each ``PLACED.def`` ended SIGNOFF PARTIAL, with
lock, placement (taps), exceptions, constrained and sdc passing in both
modes (slice 3 min 17 s, scheduler 2 min 26 s at 4 threads).

Not checked
-----------

Hold, clock trees, global routing and IR drop were not run. The SRAM paths
rest on typical-only views and are estimates.
