signoff-01: the whole sign-off at every level
=============================================

``signoff run signoff/LEVEL.toml --record`` ran every check on the routed
slice (route-08), scheduler (route-09) and top (fas_top-08), in both modes
(func and shift) at SS, TT and FF. The partitions ran first, since the top's
``levels`` check needs their passing runs on the same GDS. The figures went
to ``runs/signoff.csv``.

First runs
----------

The first whole runs found what earlier partial runs had not:

* Both partitions: the pending rows for their size (``fas_slice:size``,
  ``fas_sched:size``) failed, because nothing under them failed any more.
  The size check allows 1.5 times the planned cells, and the locked plans
  (40,000 and 38,000) are about twice the requirements' estimates, so
  20,115 and 15,586 logic cells pass. The rows were removed, along with the
  top's.
* Both partitions: ``record`` found no row in ``runs/signoff.csv``. The
  final runs record one.
* Scheduler: ``ir`` at 1.076% against 0.5%, fixed in route-09 with M5
  straps every 1.8 um.
* Top: ``structure`` listed 43 unread inputs, ``ahb_haddr[31:12]``,
  ``ahb_htrans[0]`` and ``ahb_hwdata[31:10]``, which the register map has no
  use for. They are listed under ``[[allow]]`` with that reason.
* Top: ``lvs`` failed 2,714 n-wells inside the partitions, ``ir`` 2.93% and
  3.04% against 2.5%. Both were fixed in fas_top-08 (the partitions' tap
  cell at the top, and M7 straps over the partitions' middles).
* Top: ``drc`` on 4 threads checked about 1.5 windows of 10 um a minute, of
  the 281 windows that a fifth of the die takes, so the run was stopped and
  started again on 14 threads.

Final runs
----------

==========  ========  ===========  ===========  ======================  ==========  ========
Level       Checks    Setup        Hold         IR drop, VDD / VSS      Power       Verdict
==========  ========  ===========  ===========  ======================  ==========  ========
fas_slice   27 pass   +0.082 ns    +0.007 ns    0.245% / 0.246%         35.3 mW     PASS
fas_sched   27 pass   +0.033 ns    +0.011 ns    0.468% / 0.410%         40.0 mW     PASS
fas_top     29 pass   +0.099 ns    +0.006 ns    1.943% / 1.586%         196.9 mW    PASS
==========  ========  ===========  ===========  ======================  ==========  ========

Slack is the worst over both modes and all three corners, with extracted
parasitics and 5% OCV. Checks that had nothing to judge were N/A with their
reason: ``antenna`` (the kit has no antenna rules), ``frozen`` and
``rebuilt`` (no ECO yet), ``goals`` and ``faults`` (none listed), and at
the partitions ``levels`` (no block below them). Each run's notes say that
the SRAM paths rest on typical-only views, that the kit has no LVS deck (so
metal and vias are traced to the cells' pins and no device is extracted),
and that one set of RC rules serves every corner.

The slice's run took 21 minutes and the scheduler's 19 on four threads,
with mutants and the gate-level bench the longest checks. The top's took
62 minutes on 14 threads, 37 of them in drc. At the top, ``levels`` found
both partitions' runs PASS on the same GDS, and ``goals`` held the bench's
throughput to 3.676 beats a cycle (at least 3.67) and one decision a cycle.
