flow-01: one build from an empty folder, and the CI entry point
================================================================

The partition flow (``tools/tools.mk``) and the top flow (``tools/top.mk``)
had been built side by side, and the top could not start from an empty
build folder. Its views rule asked for ``2_place.def``, which no rule made,
because the placement rule's target was the copy ``PLACED.def``::

    make[1]: *** No rule to make target '.../fas_slice/2_place.def', needed by '.../fas_slice/views.sum'.  Stop.

The placement rule now makes ``2_place.def`` (with its ``.odb`` and ``.v``)
and ``PLACED.def`` is copied from it. The top's views target runs both
partitions through ``tools.mk`` side by side (two jobs of 4 threads), so
``make -f tools/top.mk place-fas_top`` builds synthesis, floorplan, global
placement, placement and the views of both partitions before the top.

CI target
---------

``ci-flow`` in ``tools/top.mk`` runs ``ci`` for both partitions side by side
(synthesis, floorplan, global placement with the flow checks, the
equivalence check of the global-placement netlist against the RTL, placement
and the floorplan check), then the partitions' views, the top's synthesis,
floorplan and placement, and the top's floorplan check. It leaves
``PLACED.def`` of each partition and ``2_place.def`` of the top for the
early sign-off runs.

===========================================  ==========  ==========
Command, empty build folder                  Wall time   CPU time
===========================================  ==========  ==========
``make -f tools/top.mk ci-flow``             1 min 49 s  4 min 53 s
``make -f tools/tools.mk ci-partitions``     1 min 20 s  2 min 47 s
``make -f tools/top.mk place-fas_top``       1 min 32 s  4 min 12 s
===========================================  ==========  ==========

The three gave the same outlines, cell counts and slacks, which shows that
each stage is repeatable from its inputs. With a constraint naming
``host_ready_q`` in the slice's SDC, ``ci-flow`` stopped at the slice's
global placement and exited 2::

    constraint: [WARNING STA-0366] port 'host_ready_q' not found. Near it: host_ready.
    timing: host_ready
    make: *** [tools/top.mk:111: ci-flow] Error 2

The other flow checks (unconstrained endpoints, illegal macros, unconnected
supplies) are unchanged and were seen failing in partitions-03.

Early sign-off
--------------

``signoff run --early`` is left to the project's Makefile. On the DEFs of
this build every level ended SIGNOFF PARTIAL, the best verdict of an early
run, with lock, placement (taps), exceptions, constrained and sdc passing in
both modes.

==========  ===============================  ================  =========
Level       Input                            Verdict           Time
==========  ===============================  ================  =========
fas_slice   ``build/fas_slice/PLACED.def``   SIGNOFF PARTIAL   3 min 17 s
fas_sched   ``build/fas_sched/PLACED.def``   SIGNOFF PARTIAL   2 min 26 s
fas_top     ``build/fas_top/2_place.def``    SIGNOFF PARTIAL   2 min 33 s
==========  ===============================  ================  =========

Each run notes that ``designs/LEVEL.json`` lists the shift-mode SDC under
``flow.sdc`` while the main mode does not read it. That is a note, not a
failure.

Not checked
-----------

CI stops at placement: no clock tree, hold, routing, IR drop or views from a
routed partition are built yet.
