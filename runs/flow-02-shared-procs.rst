flow-02: shared procedures for the stages of both levels
========================================================

The top's stage scripts in ``flow/fas_top`` had grown copies of the
partitions' sequences in ``flow/common``: the end of the clock tree stage,
the repair at the end of global routing, detailed routing with its counts,
the final files with extraction, and the serpentine scan order. The three
partition stages after the clock tree also opened the design with the same
six lines. Each sequence now stands once, as a procedure that both levels
call with their own settings.

==========================  ======================  ==========================================
Procedure                   File                    Called from
==========================  ======================  ==========================================
``open_clocked_design``     ``common/open.tcl``     ``common/{groute,route,final}.tcl``
``finish_cts``              ``common/procs.tcl``    ``common/cts.tcl``, ``fas_top/cts.tcl``
``finish_groute``           ``common/procs.tcl``    ``common/groute.tcl``, ``fas_top/groute.tcl``
``route_and_check``         ``common/procs.tcl``    ``common/route.tcl``, ``fas_top/route.tcl``
``write_final``             ``common/procs.tcl``    ``common/final.tcl``, ``fas_top/final.tcl``
``scan_chain_order``        ``common/procs.tcl``    both ``scan_stitch.tcl``
==========================  ======================  ==========================================

The settings stay in the stage scripts and go in as arguments: the margins
(``SETUP_MARGIN`` and ``HOLD_MARGIN`` for the partitions, 0 and
``hold_margin`` for the top), the routing layers, the cells left out of the
netlist and the extraction rules. The top's results folder is
``RESULTS_DIR`` inside the procedures, which ``corners.tcl`` already sets to
``TOP_RESULTS``. The scan order now takes its band height from
``getDbUnitsPerMicron`` at both levels, where the partitions used
``getDefUnits``. Both are 1000 in these databases, so the bands are the same.

The content sums of the global placement and every later partition stage,
and of the top's placement and every later top stage, now include
``procs.tcl``, so a change to it runs those stages again. Because
``open.tcl`` changed, the next build also runs every partition stage again
from the floorplan on, once.

Comparison
----------

Each changed stage was run twice in ``build/scratch-dups``, with the scripts
of the last commit and with the new ones, from copies of the same inputs in
``build/fas_sched`` and ``build/fas_top``. The environment was that of
``tools/tools.mk`` and ``tools/top.mk`` (4 threads), with only the results
folder moved. Every file a stage wrote was compared, the databases byte for
byte and the rest with date lines ignored.

==========  ============  =================  ====================================  ========
Level       Stage         From               Files compared                        Result
==========  ============  =================  ====================================  ========
fas_sched   global        ``1_floorplan``    ``2_1_global`` odb, DEF, netlist,     same
                                             checks (4)
fas_sched   cts           ``2_place``        ``3_cts`` odb, DEF, 23 reports        same
fas_sched   groute        ``3_cts``          ``4_groute`` odb, DEF, guide,         same
                                             24 reports
fas_sched   route         ``4_groute``       ``5_route`` odb, DEF, 3 reports       same
fas_sched   final         ``5_route``        ``6_final`` odb, DEF, netlist, SPEF,  same
                                             15 reports
fas_top     place         ``1_floorplan``    ``2_place`` odb, DEF, 4 reports       same
fas_top     cts           ``2_place``        ``3_cts`` odb, DEF, 23 reports        same
fas_top     groute        ``3_cts``          ``4_groute`` odb, DEF, guide,         same
                                             24 reports
fas_top     route         ``4_groute``       ``5_route`` odb, DEF, 3 reports       same
fas_top     final         ``5_route``        ``6_final`` odb, DEF, netlist, SPEF,  same
                                             15 reports
==========  ============  =================  ====================================  ========

The stitched chains came out alike at both levels::

    Scan: chain 0 holds 831 flops      (fas_sched, 831 / 830 / 831 / 830)
    scan: top chain 0 holds 1036 flops (fas_top, 1036 / 1035 / 1035 / 1035)

The logs of each pair differ only in wall times, memory figures and the
router's progress line at 60 s. We also checked that the runs with the old
scripts give the DEFs in ``build/`` byte for byte, so the scratch
environment is the one the build used.

Not checked
-----------

fas_slice was not run, because it takes the same scripts as fas_sched with
other settings. The floorplan, placement and views stages, which source
``open.tcl`` but call none of the new procedures, were not run either.
Both levels route without violations, so the exit of ``route_and_check``
on a faulty route was not seen.

Pairs left in the duplicate listing (``duplicates --most 200``) under
``flow/`` and ``tools/`` are listed below. The first three are in files that
are new and not yet committed.

* ``common/procs.tcl`` and ``fas_top/eco.tcl`` share the DRC and antenna
  count. The ECO script places fill between the count and the summary and
  names its reports ``7_eco_*``, so it would need a smaller procedure that
  only routes and counts.
* ``common/clock_report.tcl`` repeats the pin location procedure of
  ``fas_top/clock_trunk.tcl`` under another name.
* ``common/picture_floorplan.py`` has tables of colours per level that are
  alike in shape, which is data and not a sequence to share.
* ``common/config.mk`` and ``fas_top/config.mk`` (the per-corner library
  lists) and ``tools.mk`` and ``top.mk`` (the content sum rule) are alike in
  shape only, and the listing marks them as boilerplate.
