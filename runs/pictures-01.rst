pictures-01: floorplan review pictures
======================================

Every level has two review pictures besides its small clock picture. The
placement picture shows each standard cell coloured by the unit it belongs
to, with the SRAM macros (or, at the top, the partitions) outlined and
labelled. The clock picture shows the routed clock wires, coloured by metal,
and the clock buffers and gates over the outlines of the other cells. Both
were drawn from the final DEFs of the layouts of signoff-02 (``6_final`` of
the partitions, ``7_eco`` of the top) by KLayout offscreen, with the kit's LEF and, at the top, the
partitions' LEF views::

    make picture                       # all pictures of every level
    make picture-floorplan-fas_slice   # one level, both review pictures

The script is ``scripts/picture_floorplan.py`` and its log goes to
``build/picture-floorplan-LEVEL.log``. The small pictures (``runs/LEVEL.png``)
still come from ``flow/common/picture.tcl``, and ``make picture`` writes
them byte for byte as before.

=================================  ====================  ==============  ===========
Picture                            Drawn from            Die, um         Size, px
=================================  ====================  ==============  ===========
``runs/fas_slice-placement.png``   fas_slice 6_final     185.6 x 90.2    3232 x 1214
``runs/fas_slice-clock.png``       fas_slice 6_final     185.6 x 90.2    3232 x 1214
``runs/fas_sched-placement.png``   fas_sched 6_final     82.1 x 82.4     2432 x 1652
``runs/fas_sched-clock.png``       fas_sched 6_final     82.1 x 82.4     2432 x 1652
``runs/fas_top-placement.png``     fas_top 7_eco         353.3 x 382.9   3232 x 2649
``runs/fas_top-clock.png``         fas_top 7_eco         353.3 x 382.9   3232 x 2649
=================================  ====================  ==============  ===========

The die takes 2400 px of the width at the slice and the top and 1600 px at
the scheduler, so a cell row is at least 1.8 px high. The legend, on the
right of each picture, gives the colours and the cell count of each unit.

Placement pictures
------------------

A cell's unit comes from its instance name. Registers, clock gates and
macros keep their hierarchical names (``u_egress.beat_data[12]$_SDFF_PP0_``),
but synthesis flattened the logic between them into names such as
``_20329_`` and ``remap5522``. Such a cell is given the unit that its nets
connect to most, each net weighted by one over its fanout, and this is
repeated until no cell changes. Clock nets and nets of more than 64 pins
(reset, scan enable) are left out. Every logic cell found a unit this way,
so the count of a unit is an estimate and the count "by name" is exact.
Hold buffers (``hold*``), repeaters (``rebuffer*``, ``split*``, ``input*``,
``output*``, ``load_slew*``, ``max_length*``) and clock buffers keep their
own colours. Filler, decap and tap cells are not drawn.

==========================================  =========  ======  =======
Slice unit                                  Colour     Cells   By name
==========================================  =========  ======  =======
``u_ingress``                               blue       1,439   598
``u_context``                               orange     3,280   870
``u_slot_table``                            green      4,316   1,024
``u_bank_even``                             purple     1,919   1,067
``u_bank_odd``                              pink       1,903   1,067
``u_descriptor``                            brown      940     218
``u_egress.g_phase[*].u_queue`` (FIFOs)     teal       1,118   628
``u_egress``, the rest                      cyan       5,110   2,042
own registers (``cycle``, ``timeout``)      lime       92      22
clock buffers                               red        370
hold buffers                                black      3,918
repeaters, repair and port buffers          yellow     1,514
SRAM macros (``u_bank_*.u_frame.u_*``)      grey       4
==========================================  =========  ======  =======

==========================================  =========  ======  =======
Scheduler unit                              Colour     Cells   By name
==========================================  =========  ======  =======
``u_issue``                                 blue       1,240   157
``u_book``                                  orange     3,909   230
``u_seq``                                   green      794     200
``g_desc[0..3]`` queues                     purple     2,098   732
``g_bank[0..3]`` credit banks               cyan       6,535   1,804
own registers (``dec_*``, ``weight``)       lime       1,173   199
clock buffers                               red        105
hold buffers                                black      1,641
repeaters, repair and port buffers          yellow     1,072
SRAM macros                                 grey       5
==========================================  =========  ======  =======

==========================================  =========  ======  =======
Top unit                                    Colour     Cells   By name
==========================================  =========  ======  =======
``u_crossbar``                              cyan       10,385  2,584
``gen_credit[0..7]`` credit intake          green      2,618   728
``u_ahb`` AHB slave                         purple     2,996   606
``u_reset``                                 orange     37      11
``gen_pipe[0..3]`` pipeline flops           blue       434     212
clock trunk and tree buffers                red        153
hold buffers                                black      2,312
repeaters, repair and port buffers          yellow     15,768
partitions (``u_slice0..3``, ``u_sched``)   outlined   5
==========================================  =========  ======  =======

Clock pictures
--------------

The clock nets are those the router marked as clock, together with every
net joined to them through a cell with a single input. The second rule
matters at the top, where the 13 nets between the trunk buffers are routed
as signal nets under the ``clock_trunk`` rule. A clock cell has two or more
pins on clock nets. It is drawn at least 10 px square, so that the top's
buffers show, in dark red for the trunk (``clock_*``), red for the tree and
orange for clock gates (ICG).

=========  ==========  =============  ============  ===========
Level      Clock nets  Trunk buffers  Tree buffers  Clock gates
=========  ==========  =============  ============  ===========
fas_slice  400         0              370           29
fas_sched  106         0              105           0
fas_top    154         19             134           0
=========  ==========  =============  ============  ===========

Wires are coloured by metal: M2 blue, M3 green, M4 purple, M5 cyan, M6
brown and M7 magenta. Vias are not drawn.

Notes
-----

There is no ``u_fifo``, ``u_choice`` or ``u_credit`` instance in the routed
netlists. The slice's FIFOs are ``u_egress.g_phase[*].u_queue`` and have
their own colour. The scheduler's credit module is instantiated as
``g_bank[*].u_bank``. Its ``u_choice`` has no register, so its logic is
counted with the units around it.

At the top the partitions are abstract views, so their insides are not
drawn. The unit of unnamed logic is not checked against the RTL hierarchy.
The pictures were looked at in full and in crops at full size.
