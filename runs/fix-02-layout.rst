fix-02: release 2.3 laid out at every level
===========================================

Release 2.3 changes the slice's and the scheduler's RTL, so it cannot be a
change of metal on the 2.2 layouts. Every level was laid out again with the
2.1 flow (spare groups, version cells, the top's trunk and hold ECO) on the
2.3 sources, as the levels ``fas_slice_fix``, ``fas_sched_fix`` and
``fas_top_fix``, by ``make layout RELEASE=2.3 THREADS=8`` in the checkout.
A whole layout takes about 20 minutes here.

First layout
------------

The first layout, at a101ce3, routed clean at every level, but two
sign-off items of the scheduler failed (``make signoff-fas_sched_fix``):

.. code-block:: text

    fail die_area_um2: 6878.8 (at most 6850)
    fail drop/VDD: 0.50629 % (at most 0.5), 3.54 mV at u_seq.u_sram.u_macro (39.964, 136.848)

The scheduler's floorplan sizes its core from the synthesized cells at 56%.
The sharing mend adds 265 cells, so the core came out 0.27 um wider
(43.092 um against 42.822 um) and the die 41 um2 larger than 2.2's, past
the outline's goal. The wider core also moved the macros and the power
straps against each other, and the drop at the sequence SRAM rose from
0.472% to 0.506% at the same power (40.05 mW against 40.02 mW). The outline
is fixed at RTL freeze, so the 2.3 scheduler now takes the core width of 2.0
to 2.2 (``CORE_WIDTH`` in ``flow/fas_sched_fix/config.mk``, read by the
common floorplan script) and starts at 56.30% utilization, inside the half
point that its floorplan rules allow. Sign-off's power and IR checks alone on
the new layout then gave 0.459% on VDD and 0.472% on VSS, 2.2's figures.

Both partitions' gate simulations also failed, at cycle 1 of every run:
the bench's new checker of the two-cycle ERROR response judged the slave's
outputs before the first reset, when gate simulation starts every flop at
one. The checker now starts when the first reset has taken effect, as the
bench's other port checks do.

Second layout
-------------

At cc1c890 the scheduler and then the top were laid out again; the slice's
layout did not change. Figures of the flow's own extraction, setup at SS and
hold at FF:

=================  =========  ===========  =============  ==========  ===
Level              Setup      Hold         Hold cells     SLVT cells  DRC
=================  =========  ===========  =============  ==========  ===
``fas_slice_fix``  +0.034 ns  at sign-off  5.68% of area  2.2%        0
``fas_sched_fix``  +0.022 ns  at sign-off  5.71% of area  5.1%        0
``fas_top_fix``    +0.099 ns  +0.015 ns    6.83% of area  0%          0
=================  =========  ===========  =============  ==========  ===

Before its hold ECO the top met hold at FF by 4.8 ps, under the 10 ps
closure margin, on the slices' ``host_data`` inputs. The ECO added 100
cells. In the first layout the worst hold before the ECO was -3.5 ps on the
same inputs, with many more of them under the margin, and the ECO added 594. Global routing of the top left 10 tracks of
overflow on 9 gcell edges of the derated capacity, and detailed routing
ended with no violation at every level. The slice's synthesis has 19,991
cells (20,124 in 2.2) and the scheduler's 15,851 (15,586).

Not checked here: the figures above are the flow's; sign-off's are in the
record run signoff-12.
