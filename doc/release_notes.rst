FAS release notes
=================

Release 1.0
-----------

Release 1.0 is the FAS block as the chip's integration receives it: the
frozen RTL of every level, its bench, the layout of the four slice copies,
the scheduler and the top to GDS with the top's hold ECO, the constraints of
both modes, the stand-alone hand-off constraints, the flow and sign-off
configuration, and the documents. The version number stands in ``VERSION``.
It is built by one ``make signoff`` from a clean checkout of the release
commit, tagged ``v1.0``::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=8

The second command gathers the views in ``build/handoff`` (GDS, LEF,
Liberty at SS, TT and FF, every level's netlist and SPEF, the constraints of
both modes with and without the sign-off installation) and checks them.

Sign-off
--------

Release 1.0 is commit f51cfa0, tagged ``v1.0``. The command above ran on
a clean checkout of it with an empty build folder (run signoff-03):

==========  ============  ======  ==========  ==========  ==========
Level       Verdict       Checks  Setup, SS   Hold, FF    Power, TT
==========  ============  ======  ==========  ==========  ==========
slice       SIGNOFF PASS  28      +0.058 ns   +0.013 ns   35.4 mW
scheduler   SIGNOFF PASS  28      +0.035 ns   +0.015 ns   40.0 mW
top         SIGNOFF PASS  30      +0.089 ns   +0.012 ns   197.7 mW
==========  ============  ======  ==========  ==========  ==========

Every figure lies within 2% of the record of signoff-02, the first clean
build, whose layouts the release build gave again byte for byte. Our own
scripts passed in the same run: scan shift through every chain of the routed
netlists, the four-state reset simulation, flat timing at SS, TT and FF in
both modes (flat-03), the flat clock limits, the design targets, the latency
windows (latency-02), the clock report and the hand-off checks
(handoff-02).

Design targets
--------------

Every target of the specification is met in the release build. The main
figures, each from the run named:

=======================================  ===========================  =================================
Target                                   Limit                        Release 1.0
=======================================  ===========================  =================================
setup at SS, flat                        slack at least 0             +0.026 ns (flat-03)
hold at SS and FF, flat, both modes      10 ps (closure margin)       +38 ps at SS, +11.5 ps at FF
clock insertion, flat                    at most 595 ps               429 ps at SS
clock skew, flat                         at most 100 ps               72 ps at SS, 49 ps at FF
hold buffers, each level                 under 10% of cell area       6.8%, 5.2%, 4.1%
SLVT cells, each level                   at most 35%                  1.6%, 3.7%, 0%
channels between partitions              at most 10 um                3.0 to 6.0 um
static IR drop, levels added             at most 3% a rail            2.415% (scheduler and top, VDD)
host beats a cycle, four ports           at least 3.67                3.676
decisions a cycle                        at least 1.0                 1.000
=======================================  ===========================  =================================

Pending rows
------------

``signoff/pending`` is empty: no check of the sign-off command is open at
any level.

Known weaknesses
----------------

========================================================  ===================================================
Weakness                                                  Figure and where it is recorded
========================================================  ===================================================
SRAM timing and power rest on the kit's typical-only      10% derate on their arcs; power at the
views                                                     specification's estimates (4 and 2 mW a macro)
crosstalk is not analysed                                 the 10 ps closure margin is kept for it
                                                          (specification, Hold closure)
a neighbour's clock may come only 12 ps early             host inputs at FF (latency-02); every input's
                                                          minimum budget is 0
the slice's tree is over its first share                  174 to 218 ps and 44 ps below its pin; share
                                                          now 240 and 45 ps (route-10)
scheduler IR drop close to its share                      0.468% of 0.5% (signoff-02)
supply current on one bundle                              198 mA on the ``VSS`` bundle at x = 101.08 um
                                                          by sign-off's model (integration notes)
IR analysis takes the M9 bundles as ideal supplies        the chip's grid above them is not in the 3%
seven mutants survive                                     listed with reasons in the design review; two
                                                          proofs gave no answer (mutants-01)
reconvergence credit in the hand-off constraints'         14.9 to 57.8 ps on outputs; without it outputs
outputs                                                   still meet (handoff-01)
register files have no layout in the kit                  empty cells in the GDS
``ahb_hreadyout`` is low while the block alone is reset   unlike AHB-Lite's rule (integration notes)
========================================================  ===================================================
