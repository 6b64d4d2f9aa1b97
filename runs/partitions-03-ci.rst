partitions-03: CI pieces of the partition flow
==============================================

The CI target ``ci-partitions`` runs, for both partitions, synthesis, the
floorplan, global placement with scan stitching and the flow checks, the
equivalence check of that netlist against the RTL, placement, and
``scripts/check_floorplan.py``. From an empty build folder it took 47 s
with two levels side by side at 4 threads each.

Equivalence
-----------

The first equivalence check of the real slice ran out of its budget. It had
passed in 24 s on a stub, but on the slice it ended inconclusive after
717 s, with no relation found between the registers.

Two causes. The RTL had reads that can pass the end of a 24-entry array
(the synthesis findings list an x there), and the check had been asked to
treat such an x as free, so the netlist had to match every value of it at
once. With the x taken as a don't-care, which the job now does whenever the
findings name an x, the proof took 12 s. Later, with those reads gone, the
proof failed again, because the reference came from a separate synthesis
call with the scan outputs removed, whose names did not follow the stages
of the synthesis run. The reference now comes from the synthesis run
itself, and ``scan_out`` is taken off both sides by the job script in
``tools/``.

=============================================  ===================  ===========
Job                                            Verdict              Time
=============================================  ===================  ===========
separate reference, x free                     inconclusive         717 s
separate reference, x don't-care               equivalent           12 s
(new RTL) separate reference, x don't-care     inconclusive         266 s
(new RTL) reference of the synthesis run       equivalent           9 s
=============================================  ===================  ===========

The netlists after global placement and after placement with repair
(``EQ_STAGE=2_place``) are both equivalent to the RTL, for both levels.

Checks seen failing
-------------------

Each flow check was made to fail once on the slice, in a scratch build
folder:

==========================  ==========================================================
Bad input                   What the flow printed
==========================  ==========================================================
SDC line naming             ``constraint: [WARNING STA-0366] port 'host_valid_q' not``
``host_valid_q``            ``found.``
beat output delays removed  ``timing: beat_data[112]`` and the other beat ports
SRAM set back to PLACED     ``macro: u_bank_odd.u_frame.u_low is PLACED`` and
at x = 100 um               ``... overlaps row ROW_0``
``VSS`` of one cell cut     ``supply: _20303_/VSS is not on a GROUND net``
==========================  ==========================================================

The floorplan check failed on the slice's global-placement DEF with the
even half's high SRAM turned from MY to R0 (``sed`` on its ``COMPONENTS``
line)::

    FAIL u_bank_even.u_frame.u_high and u_bank_even.u_frame.u_low do not face one channel (gap 12.00 um)
    FAIL u_bank_even.u_frame.u_high (fakeram_256x128, N) faces no partner across a channel
    FAIL u_bank_even.u_frame.u_low (fakeram_256x128, N) faces no partner across a channel
    check_floorplan: 3 failures

Early sign-off
--------------

``signoff run --early`` on both ``PLACED.def`` files, with a configuration
made for the run in the scratch folder, gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passing in both modes. The
sdc check failed first in mode ``shift`` only because that configuration had
no ``[[timing.port]]`` entry for it; the project's configurations need one
(inputs 0.030 to 5.0 ns, outputs 0 to 5.0 ns, driver and load as in
``func``).
