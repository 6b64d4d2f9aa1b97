targets-01: checks of the targets that sign-off does not measure
================================================================

Four targets of the requirements are not measured by ``signoff``: the area
of the hold buffers, the share of SLVT cells, the channels between the
partitions at the top, and the IR drop of a partition and the top added
together. ``scripts/check_targets.py`` checks them on the final layouts and
on sign-off's reports. ``make targets`` (``scripts/targets.mk``) runs it at every
level on ``build/LEVEL/6_final.def`` and ``build/signoff/LEVEL/report.json``
and writes its lines to ``build/targets/targets.txt``.

==========================  ===================  ==========  ==============================================
Target                      Limit                Command     Reads
==========================  ===================  ==========  ==============================================
hold buffer area            under 10%            cells       the level's DEF, LEF sizes of the masters
SLVT cells                  at most 35%          cells       the level's DEF
channels between            at most 10 um        channels    the top's DEF, the partitions' LEFs and
partitions                                                   ``max_channel_um`` of ``flow/fas_top/floorplan.rules``
IR drop, partition and top  at most 3% per rail  ir          ``report.json`` of each partition and of the top
utilization at the start    56% within 0.5       (existing)  ``scripts/check_floorplan.py`` on ``1_floorplan.def``
==========================  ===================  ==========  ==============================================

Area and counts take standard cells only. Partitions, SRAMs and register
files (LEF class BLOCK), taps (``TAPCELL*``), fill and decaps (``FILLER*``,
``DECAP*``) are left out, and each cell counts at the size of its master in
the LEF. A hold buffer is an instance that hold repair named ``holdN``, and
an SLVT cell is one whose master ends in ``_ASAP7_75t_SL``. At the top every
instance of ``fas_slice`` or ``fas_sched`` is a partition, and each one is
measured to its nearest neighbour to the east and to the north among those
that overlap it in the other axis. The IR check reads the items
``drop/VDD`` and ``drop/VSS`` of sign-off's ``ir`` check, in percent of the
supply, and adds the top's drop to each partition's, rail by rail.

Every line gives the level, the item, the figure, the limit and PASS or
FAIL, and any FAIL exits 1. A check that cannot run fails too, with the
reason on its line: a missing file, a DEF that ends before ``END DESIGN`` or
reads fewer components than its header declares, a master without a LEF,
another design than the level named, or a report without an ``ir`` check or
with a drop it cannot read. ``make targets`` runs every check before it
fails.

Utilization at the start already has its check. ``check_floorplan.py``,
which CI runs on each partition, computes it from ``1_floorplan.def`` as
``flow/common/floorplan.tcl`` sizes the core (synthesized cells, scan flops
at the size of the plain flops, plus the macros, over the core, taps left
out), holds it to ``start_pct = 56`` within ``tolerance_pct = 0.5`` of the
level's ``floorplan.rules``, and fails if ``CORE_UTILIZATION`` is not 56. No
second check was written. On the floorplans of 20:49 (slice) and 21:01
(scheduler) it gave 55.99% and 55.98%, as ``reports/outline.txt`` does.

Figures on the current results
------------------------------

The layouts were being rebuilt while these checks ran, so each figure is
given with the time of the DEF that it was read from.

=========  ========================================  ==================  ======================  ======
Level      Read from                                 Hold buffer area    SLVT cells              Result
=========  ========================================  ==================  ======================  ======
fas_slice  ``build/fas_slice/6_final.def``, 18:31    4.53% (2,551)       1.64% (403 of 24,555)   PASS
fas_sched  ``build/fas_sched/6_final.def``, 20:50    4.78% (1,596)       3.94% (741 of 18,790)   PASS
fas_top    ``build/fas_top/6_final.def``, 20:59      9.44% (4,652)       0 (of 33,332)           PASS
=========  ========================================  ==================  ======================  ======

The slice's and the top's figures agree with ``reports/6_final_summary.txt``
of the same run (``hold_area_pct``, ``cells_SL_pct``). A last ``make targets``
read the scheduler's DEF of 21:02, with 4.99% (1,582) and 5.23% (990 of
18,915), again as its summary gives. The top passes with
little margin. Its layout of 20:44 had 2,595 hold buffers (4.64%), the one
of 20:59 has 4,652. The channels at the top, in the DEF of 20:59::

    fas_top            channel u_slice0 north to u_slice1                3.04 um  at most 10 um  PASS
    fas_top            channel u_slice1 east to u_sched                  6.02 um  at most 10 um  PASS
    fas_top            channel u_slice1 north to u_slice2                3.00 um  at most 10 um  PASS
    fas_top            channel u_slice2 east to u_sched                  6.02 um  at most 10 um  PASS
    fas_top            channel u_slice2 north to u_slice3                3.04 um  at most 10 um  PASS

These are the channels that ``check_floorplan.py`` prints for the placed top.
It holds them to the same ``max_channel_um``, but only for the instances
its rules name and only at placement.

IR drop
-------

No whole sign-off run had written ``build/signoff/LEVEL/report.json`` yet,
so the drops come from
``signoff run signoff/LEVEL.toml --only ir --out build/targets/signoff-LEVEL -j 4``,
which runs the power and IR checks alone. These runs read the slice's DEF
of 18:31, the scheduler's of 20:20 and the top's of 20:44.

=====================  ============================  ============================
Levels                 VDD                           VSS
=====================  ============================  ============================
fas_slice + fas_top    0.245 + 4.632 = 4.877% FAIL   0.246 + 2.311 = 2.557% PASS
fas_sched + fas_top    1.076 + 4.632 = 5.708% FAIL   1.031 + 2.311 = 3.342% FAIL
=====================  ============================  ============================

The top alone is over 3% on VDD, so neither sum can meet the target,
whatever the partitions' own drop. Sign-off's own ``ir`` check failed the
top against its limit of 2.5%, and the scheduler against its 0.5%::

    fas_top    fail drop/VDD: 4.6321 % (at most 2.5), 32.4 mV at u_slice3 (99.279, 331.305)
    fas_top    pass drop/VSS: 2.3107 % (at most 2.5), 16.2 mV at u_slice0 (99.279, 51.903)
    fas_sched  fail drop/VDD: 1.0756 % (at most 0.5), 7.53 mV at u_seq.u_sram.u_macro (53.508, 67.152)
    fas_sched  fail drop/VSS: 1.031 % (at most 0.5), 7.22 mV at u_seq.u_sram.u_macro (53.508, 67.152)

The scheduler's worst point lies on the 64x64 register file
(``u_seq.u_sram.u_macro``), to which sign-off adds the 2 mW of ``macro_mw``
in ``signoff/fas_sched.limits.toml``. The slice passed its own check at
0.24%. Before the top was routed, the sum was developed against a report
made up for the purpose, ``build/targets/made-up/fas_top/report.json``
(1.0% on VDD, 0.9% on VSS), on which all four sums pass. It is used below
only as the good side of a bad input.

Bad inputs
----------

Each check failed once on a copy in ``build/targets/bad/``. The commands
and their whole output are in ``build/targets/run-all.sh`` and
``run-all.txt``.

==============================  ================================================  ====================================
Copy                            Made by                                           Failing line
==============================  ================================================  ====================================
``fas_slice-hold.def``          4,000 more ``BUFx2_ASAP7_75t_R`` named            hold buffer area 10.47%
                                ``hold20000`` on, the header raised to match
``fas_sched-slvt.def``          every ``_ASAP7_75t_R`` master in COMPONENTS       SLVT cells 83.16%
                                turned to ``_ASAP7_75t_SL``
``fas_top-moved.def``           ``u_sched`` moved 20 um east in the top's DEF     channels to ``u_sched`` 26.02 um
``fas_sched-ir/report.json``    ``drop/VDD`` raised from 1.0756% to 2.0756%,      VDD 3.076%
                                with the made-up top
``fas_sched-floorplan.def``     3,000 more ``BUFx2_ASAP7_75t_R`` in the           utilization at start 59.39%
                                scheduler's floorplan
==============================  ================================================  ====================================

The DEF copies were made from the DEFs in the table above (the floorplan
from the scheduler's ``1_floorplan.def`` of 20:49) by
``build/targets/make-bad.sh``. The lines, in the order of the table::

    fas_slice          hold buffer area                                   10.47%  under 10%      FAIL  6551 cells, 491.0 of 4688.7 um2
    fas_sched          SLVT cells                                         83.16%  at most 35%    FAIL  15626 of 18790 cells
    fas_top            channel u_slice1 east to u_sched                 26.02 um  at most 10 um  FAIL
    fas_top            channel u_slice2 east to u_sched                 26.02 um  at most 10 um  FAIL
    fas_sched+fas_top  IR drop VDD                            2.076+1.000=3.076%  at most 3%     FAIL
    FAIL utilization at start is 59.39%, not 56% within 0.5

The last is ``check_floorplan.py``, run with the scheduler's placed DEF and
the bad floorplan. Two inputs that cannot be read failed as well: the top's
DEF cut off at 20 MB, and a report of a run that left out ``ir``::

    fas_top            cannot run                                                                FAIL  no COMPONENTS section in build/targets/bad/fas_top-cut.def
    IR drop            cannot run                                                                FAIL  no ir check with items in build/ci/fas_slice-bm/report.json

Not checked
-----------

The IR sum was not run on whole-run reports, of which there were none, so
``make targets`` fails today at its IR line on the missing
``build/signoff/fas_top/report.json``. With the figures above it would fail
on the sum itself. The IR figures and the cell figures come from
different builds of the scheduler and the top, because the layouts were
rebuilt during the work.
