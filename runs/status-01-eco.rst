status-01: the bus-error status bit and version 0x02 in metal on the 2.1 top
============================================================================

Release 2.2 is the first change made on the 2.1 base in metal and vias
alone. The layout of record was built in the checkout of d02ff83, on the 2.1
layouts of spare-01 rebuilt there byte for byte, with ``make layout
THREADS=8``. Its stages are ``edit``, ``route`` and ``final`` of
``fas_top_status`` (``flow/fas_top_status/``), a few seconds each; the whole
ECO with its GDS and views took 2 minutes. An earlier version of the same
stages at c1e81ae is called the first ECO below.

The edit
--------

The edit starts from the signed-off 2.1 top, ``build/fas_top_spare/7_eco``,
with sign-off's SS and FF parasitics of it. It finds the slave's registers
by their RTL names, and the spare groups nearest their centre in the 2.1
spare map: groups 50 (12.7 um away) and 46 (17.3 um), 29.4 um apart on one
column east of the slave, so that the change stays inside one 60 x 60 um
region. The logic takes the offset, ``write_pending``, ``read_pending`` and
``error_pending`` from the flops' QN pins, the only output an SDFH flop has:

==============  ===============  ============  =====================================================
Net             Cell             Type          Function
==============  ===============  ============  =====================================================
offset_high     spare_50_nor0    NOR2          offset[5] and offset[4]
offset_low_n    spare_50_nand0   NAND2         offset[2] or offset[1]
offset_3        spare_50_inv0    INV           offset[3]
offset_mid_n    spare_50_nand1   NAND2         offset[0] or not offset[3]
offset_low      spare_50_nor1    NOR2          offset[3:0] == 4'b1000
hit_n           spare_46_nand1   NAND2         offset != 6'h38
clear_word      spare_46_nor0    NOR2          write data phase at 0x38
keep            spare_46_aoi     AOI22         flag and not (clear_word and ahb_hwdata[0])
error           spare_46_inv0    INV           error_pending
next            spare_46_mux     AO22          rst_n and (error_pending or keep): the flag's D
read_hit        spare_46_nor1    NOR2          read wait state at 0x38
read_hit_n      spare_46_inv1    INV
read            spare_50_aoi     AOI22 as NOR  read_hit and flag
read_data       spare_50_mux     AO22          old D of ahb_hrdata[0], or rst_n and read
flag_n          spare_50_scan    SDFH          BUS_ERROR (QN is its complement)
==============  ===============  ============  =====================================================

The two groups hold four NOR2 cells and the logic needs five, so one
group's AOI22 stands in with its inputs paired. The AO22 in front of
``ahb_hrdata[0]`` has ``rst_n`` in its select, so that a read caught by the
reset still loads 0, and both of its other inputs on the old D. The flag is
group 50's scan flop and holds the true value of ``BUS_ERROR``. ``rst_n``
is taken from ``net8853``, a branch of the buffer tree of ``logic_rst_n``
at its true polarity, and ``ahb_hwdata[0]`` from ``net10892``, after the
input's two hold buffers, the net that also feeds the configuration
registers.

The flag's clock is the leaf of ``write_pending`` and ``ahb_hrdata[0]``,
``clknet_leaf_32_clock_registers_west`` (33 sinks in 2.1, 34 now). The plan
named one leaf for ``error_pending`` and ``write_pending``, but the routed
2.1 top has them on two leaves 40 um apart, and the edit takes
``write_pending``'s, which also clocks the read data register that the flag
feeds. The flag is stitched into chain 1 ahead of the nearest register on a
chain that the same leaf clocks, ``u_ahb.ahb_hrdata[3]``, taking its scan
enable (``net13``) and its former scan input (``_00107_``), so that the
stitch sees no skew. The first ECO took the nearest chain register of any
leaf, ``u_ahb.refusal_q[3]`` on leaf 7, and its scan input kept 18.2 ps of
hold; on one leaf it keeps 40.3 ps. The top's part of chain 1 grows from
1,103 to 1,104 flops, its full chain from 9,425 to 9,426, and its
inversion turns from yes to no. Version bits 0 and 1 move to their partner
ties: ``version_partner_0`` (TIELO) drives ``_06519_`` and
``version_partner_1`` (TIEHI) drives ``_06538_``.

Hold was checked on the new ends at FF before routing, on sign-off's
parasitics of 2.1 for the unchanged nets and the layout tool's estimate for
the changed ones. No end needed a delay, so no hold delay, buffer or
inverter pair was used (``reports/8_status_edit.txt``):

=========================================  ==================  ================
End                                        Hold, estimate      Margin asked
=========================================  ==================  ================
flag D from ``ahb_hwdata[0]``              56.6 ps             48 ps
flag D, every other start                  56.6 ps             17 ps
flag SI                                    39.8 ps             17 ps
``u_ahb.ahb_hrdata[3]`` SI (after flag)    73.5 ps             17 ps
``ahb_hrdata[0]`` D                        91.6 ps             17 ps
=========================================  ==================  ================

The input path asks for 48 ps, the published 43 ps of the AHB inputs'
early tolerance with 5 ps for the difference between the estimate and the
routed wires. The final stage fails any new end under its margin after
routing.

In all, 15 spare cells of two groups and 34 nets: 15 new nets and 19 that
gained or lost pins (the six offset QN nets, the three data-phase QN nets,
the old D of ``ahb_hrdata[0]``, ``net10892``, ``net8853``, the clock leaf,
the scan enable, the scan link, the two version bits and the two groups'
tie nets). No cell was added, moved, resized or removed, and the base's own
hold ECO stage did not run.

Equivalence before routing
--------------------------

The edited netlist (``8_status_edit.v``) was proved equal to the
resynthesized 2.2 netlist, with ``scan_en`` held at 0 and the scan outputs
left out, in mode replace with registers free (``logs/eqcheck.log``)::

    Verdict: EQUIVALENT (exit 0)

The proof covers the flag's next state and the read data register's D,
reset term included, with no reset assumed. It fails on two copies with a
fault (``tests/cases/status_equivalence``): the clear taking the flag's
complement where ``ahb_hwdata[0]`` belongs is proven different (exit 1),
but the read term's AO22 with ``rst_n`` taken out of its select is only
left undecided (exit 2, no relation found between the registers), so that
proof alone does not show the fault. Sign-off's ``equiv`` does: on a
scratch copy of the 2.2 DEF with that AO22's select moved onto the read
term, ``signoff run ... --only equiv`` failed with::

    fail registers: 1 of 4414 registers' next states differ from the synthesised netlist: u_ahb.ahb_hrdata[0]

Routing
-------

The router moves sound wires to make way, whatever their type, so
``route.tcl`` reads the patched DEF in a session of its own, turns every
other routed net (36,189) into a special net that keeps its shapes, and
routes the 34 changed nets on M2 to M7: 0 violations after two passes. A
changed net that lost a pin loses its wires in the patched DEF, since they
land on that pin. The 13 that only gained pins (the clock leaf, the reset
and scan enable branches, ``net10892`` and the QN nets) keep their 2.1
wiring, and the router adds a branch to each new pin; the first ECO routed
all 34 anew. ``scripts/def_splice.py`` puts the routed nets into the patched
DEF and checks that each kept wire's metal is still there::

    def_splice: 34 nets routed into .../8_status.def.new, 13 of them on their own earlier wires (1 metal patches of those dropped)

The dropped patch is a 37 nm M2 fill on ``net13`` that the new branch made
needless. The final stage checks the spliced layout: 0 routing violations
(the router's rules check), 0 wiring faults, and 0 antenna faults, which
says nothing on this kit, whose LEF has no antenna rules.

On the flow's extraction (``reports/8_status_timing.txt``):

=========================================  ===========  ===========
End                                        Hold, FF     Setup, SS
=========================================  ===========  ===========
flag D from ``ahb_hwdata[0]``              54.6 ps      140.2 ps
flag SI                                    40.3 ps      963.6 ps
``u_ahb.ahb_hrdata[3]`` SI                 54.8 ps      932.5 ps
``ahb_hrdata[0]`` D                        90.0 ps      277.6 ps
whole top                                  17.6 ps      83.1 ps
=========================================  ===========  ===========

Against the estimate, routing took 2 ps of hold from the input path and 19
ps from the stitch's far end, and gave the flag's SI 0.5 ps. The estimate
is only a guide for the edit; the final stage holds the routed figures to
the margins.

Hazards on the ECO database
---------------------------

Sign-off's ``frozen`` check against the 2.1 top's ``7_eco.def``
(``signoff run signoff/fas_top_status.toml --only frozen``,
``build/ci/status-frozen``)::

    pass base_layers, placement, ports, pins, pin_order, outline: 0 changes
    pass clock_tree: 0 changes          (the flag's clock pin under except)
    fail layer/M1: 32 changes: _00107_ (VIA12 new at 221.157 92.655), ...
    pass layer/V7, M8, V8, M9, V9, Pad: 0 changes
    figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=34

``nets_rerouted`` equals the 34 changed nets, so the clock trunk and every
other wire are as in 2.1. The two cells counted as added and removed are
the version ties: the partners now drive nets and the old cells drive none.

M1 fails on V1 vias alone. Every new connection to a cell pin lands a VIA12
on the pin's M1, and the check counts each VIA12 as an M1 change. None of
the changed nets has an M1 wire or patch, and the XOR of the 2.1 and 2.2
streams (``scripts/gds_xor.py``) finds M1 drawing (19/0) unchanged: each
via's 18 x 22 nm M1 landing lies inside its pin. A change that uses a
spare's output must land a V1 via on that pin, so no metal-only change on
this kit passes the item as the check counts it. The key stays in the
configuration, and the item is pending as a fault of the check
(``signoff/pending``), with the XOR table standing in.

The XOR of the two top streams (``make gds-layers-status``, the hand-off's
``gds_layers_changed.tsv``) holds every layer but V1 to M7::

    gds_xor: 47 layers compared, 11 differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0),
      M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0),
      V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0)
    gds_xor: PASS, only V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 may differ

M7 does not change either: the nets that reach it kept their 2.1 wires
there. The first ECO, which routed every changed net anew, changed M7 as
well.

Tie nets. The spare check with the used list against the 2.1 map passes
(``make spares-status``, ``build/spares/fas_top_status.txt``): every input
that the edit did not use is on its own group's tie net, and sign-off's
``routing`` check finds no open, so both tie nets are whole::

    fas_top    spare cells used                               15  spare_46_aoi, spare_46_inv0, ...
    check_spares: fas_top PASS

Version. The version check finds ``ID[7:0]`` = 0x02 in the routed netlist
and DEF (``build/spares/version_status.txt``)::

    version cells: PASS, 16 of 16 checks passed (ID[7:0] = 0x02, bits 1, 0 from the partner)

Scan. The scan shift bench on the routed netlists of 2.2 passes with the
used flop on chain 1: chains of 9,427, 9,426, 9,426 and 9,421 flops,
inverting yes, no, no and yes (2.1: 9,427, 9,425, 9,426, 9,421, inverting
yes, yes, no, yes). The floorplan check holds the used flop to its chain
(``make floorplan-status``: ``[1104, 1104, 1103, 1103]`` flops, 78 spare
scan flops off the chains, 1 used spare scan flop on them). Each fails on
the 2.2 netlist with the flop's SI back on its tie net (``tests/cases``).

What this run does not cover
----------------------------

The full sign-off of this layout, with the kit's rules deck, LVS, ``equiv``,
``rtl``, gate-level simulation, power and IR drop, is run signoff-10, and
flat timing with the latency window is flat-07.

What did not go as planned
--------------------------

- The plan's single leaf for the flag does not exist in 2.1: see above.
- The frozen M1 item, above.
- The first ECO rerouted all 34 changed nets whole and stitched the flag
  across two leaves: ``ahb_hrdata[0]``'s output path lost 2 ps at SS and the
  stitch kept 18.2 ps of hold. Both were fixed as described.
- Giving the clock leaf the clock layers M4 to M7 in the routing session
  cost ``ahb_hrdata[0]``'s output 3.7 ps at SS against 2.1, so the leaf
  keeps its 2.1 wires on M2 to M4 and gets a branch.
- The sign-off mutant draw on the 2.2 RTL with 2.1's configuration put no
  mutant on the new lines, because the draw follows each line's text. The
  2.2 configuration keeps the partitions (each has its own draw) and the
  top's modules unchanged since 2.1 out of it: 29 of 30 and 19 of 20
  caught, four of them on the new lines (the flag's reset value, its set,
  its clear and the read arm), all caught.
