cases-01: bad inputs of our own checks, kept in tests/cases
===========================================================

Each of our checks had been seen to fail once on a bad input, but those
inputs lay in the build folder, which is not kept. They are now in
``tests/cases/``, one folder for each check, and ``make cases``
(``scripts/cases.mk``) runs them all. Two summaries of flat-01 are kept as
text. Every other bad input is derived by the folder's ``run.sh`` from the
good build output into ``build/scratch-cases``, because it is a copy of a DEF,
a netlist or a sign-off report with one thing changed. The scan shift case
needs the simulator, so its rule (``scan-shift-case``) is in ``tools/sims.mk``,
and ``tests/cases/scan_shift/case.mk`` points at it.

Each case first runs its check on the good input, which must pass, and then
on every bad input, which must exit non-zero with the expected message.
``make cases`` runs every folder, prints the lines below and fails at the
end if any folder missed an expectation, naming it. A whole run took 1 min
54 s, most of it in reading the routed DEFs.

Results
-------

All five folders passed. The good inputs were ``build/flat`` (18 items
passed, as in flat-02), the partitions' ``PLACED.def`` and the top's
``2_place.def`` (no floorplan failure), the routed DEFs and the sign-off
reports of every level (all target items passed), and the scheduler's
``2_place.v`` (scan shift PASS).

===========  ================  ==================================================  ===================================================================
Folder       Bad input         What is wrong                                       Message
===========  ================  ==================================================  ===================================================================
clock        cut               SS summary of flat-01 cut mid-line (kept)           ``summary.txt:51: unparsed line: u_sched_me``
clock        no-trunk          FF summary of the placed top without trunk (kept)   ``ff_func flat skew 0.472 at most 0.100 ns FAIL``
flat_timing  wrong-mode        ss_shift summary in the ss_func folder              ``ss_func summary holds ss shift in ...``
flat_timing  no-clock          SS summary without ``[clock]``                      ``ss_func summary no section clock in ...``
flat_timing  no-summary        ss_func folder without ``summary.txt``              ``ss_func summary missing ...``
flat_timing  no-sinks          u_sched figures ``none``, as for no sinks           ``insertion u_sched (0 sinks) no figure u_sched_max_ns``
flat_timing  no-netlist        session with a top netlist that does not exist      ``flat timing: no top netlist ...``
targets      hold              4,000 more ``holdN`` BUFx2 in the slice's DEF       ``hold buffer area 10.47% under 10% FAIL``
targets      slvt              scheduler's RVT masters turned SLVT                 ``SLVT cells 84.68% at most 35% FAIL``
targets      moved             ``u_sched`` moved 20 um east in the top's DEF       ``channel u_slice1 east to u_sched 26.02 um at most 10 um FAIL``
targets      cut               scheduler's DEF cut at half its size                ``cannot run FAIL ... ends before END DESIGN``
targets      ir-high           scheduler's drop/VDD one point higher               ``IR drop VDD 1.468+1.943=3.412% at most 3% FAIL``
targets      no-ir             scheduler's report without its ir check             ``cannot run FAIL no ir check with items in ...``
floorplan    sram-turned       slice's ``u_bank_even.u_frame.u_high`` FN to N      ``... do not face one channel (gap 12.03 um)``
floorplan    partition-turned  top's ``u_slice1`` FS to N                          ``FAIL partition u_slice1 is N, not MX (FS)``
floorplan    crowded           3,000 more BUFx2 in the scheduler's floorplan       ``FAIL utilization at start is 59.38%, not 56% within 0.5``
floorplan    settings          ``CORE_UTILIZATION = 60`` in the scheduler's        ``FAIL CORE_UTILIZATION is 60, not 56``
                               settings
scan_shift   skipped-flop      ``g_bank[1].u_bank.write_mask[41]`` skipped on      ``chain 3: 829 flops shifted, 830 stitched``
                               the scheduler's chain 3
===========  ================  ==================================================  ===================================================================

The commands::

    make cases
    bash tests/cases/clock/run.sh          # any folder with a run.sh, alone
    make -f tools/sims.mk scan-shift-case  # the scan shift case alone

The target itself was seen to fail. With ``CASES_DIR`` pointed at a scratch
folder holding one case that passed on its bad input and one that behaved,
it printed ``cases: 1 passed, 1 failed`` and ``broken FAIL`` and exited 2.

A few figures differ from the first records because the layouts were
rebuilt since: the SLVT share was 83.16% in targets-01, the utilization
59.39% and the SRAM gap 12.00 um in partitions-03. The flat-02 summaries
have no trunk problem, so the no-trunk case keeps flat-01's FF summary
rather than deriving one.

Not checked
-----------

The cases read the current build. Where a good input is missing or fails,
its folder fails, so ``make cases`` needs a full ``make layout``,
``make flat-timing`` and the sign-off reports. The no-netlist case runs the
session rule of ``tools/flat.mk`` with its build folder in the scratch folder,
and it relies on that rule stopping before the layout tool starts, which the
case also checks. The rewired scan chain of fas_top-06 (the synchronizer's
first stage as the last flop) is not kept as a case. The folders
``latency_window``, ``handoff_sdc`` and ``handoff_views`` did not exist yet and
were not run.
