narrow-02: the routed narrow top, its pins and its clock trunk
===============================================================

The narrow top of narrow-01 was routed through its hold ECO
(``make RELEASE=2.0 THREADS=8 gds-fas_top views-fas_top``, eight threads)
and read flat (``make RELEASE=2.0 flat-timing flat-clock``). Its first
layout met timing and routed clean, but a reading of the floorplan as built
and the flat clock check found three faults, each fixed below and recorded
in the design review (R29 to R31, R33).

Pins
----

The first layout kept every pin on its edge but not its place: 2,049 of the
2,736 east pins had moved against the released 1.1 top, and 72 of the 117
south pins were out of order, because the pin placer was given only the
span of each group. The narrow top now places its pins from a plan written
from the released 1.1 top::

    python3 scripts/pin_plan.py --def build/fas_top_counters/8_counters.def --run signoff-05 \
        > flow/fas_top_narrow/pin_plan.tsv

East and west pins take their 1.1 layer and height, and south pins their
1.1 layer and order, spread east of the clock pin by 0.633 of their 1.1
spacing and at least two tracks apart on a layer. The grid filled the
widened channel with an M7 ``VDD`` strap on the clock pin's track
(x = 196.944 um), so once the grid is built the clock pin moves to the
nearest M7 track two tracks clear of every strap in the channel::

    Pins from the plan: 3941, south edge scaled by 0.633 east of the clock at 196.944 um
    Clock pin at 196.496 um, clear of 2 M7 straps in the channel

The floorplan check holds every pin to the plan, and fails on a pin moved by
1 um and on two pins swapped (cases ``floorplan/pin-moved`` and
``floorplan/pin-order``).

Clock trunk
-----------

The first layout's flat skew at SS was 108 ps, over the limit of 100 ps: the
top's registers arrived at 465 ps at the latest and the slices' earliest
flops at 357 ps. The branch balance, which pads each branch until every
group's mean arrival is level at SS, had priced the trunk by the
placement's estimate on M7. The branches from the split to the scheduler
and to the register root east of it must run round the 152 um scheduler on
the layers below M7, and were routed 20 to 50 ps later than estimated (the
split to the eastern root 65 ps against 34 ps, the split to the scheduler's
branch 52 ps against 11 ps, read on the routed top). The registers west of
the scheduler were also reached from that eastern root, round its south
end. Each step was judged on the routed top before its hold ECO:

==========================================  ===========  ===========  ======================
Trunk                                       Flat skew,   Flat skew,   Top's hold buffers,
                                            SS           FF           before the ECO
==========================================  ===========  ===========  ======================
one register root, placement's estimate     108 ps       68 ps        5.93%
a second root for the registers west of     104 ps       77 ps        5.33%
the scheduler's east edge
and the balance read on global routes       64 ps        53 ps        8.84%
and the top's registers one pad later       57 ps        46 ps        7.68%
==========================================  ===========  ===========  ======================

Read on global routes, the balance put the groups within 15 ps of each other
at SS, and the flat reading agreed. Level with the partitions, though, the
top's registers, which the port budgets count from, came 10 to 18 ps before
the partitions' flops at both corners, where in 1.1 they came some 30 ps
after them, and hold repair took 8.84% of the top's cell area. Balanced one
pad (18 ps at SS) later than the partitions, they take 7.68%. The settings
are ``registers_west_of_scheduler``, ``balance_on_global_routes`` and
``register_lead`` in ``flow/fas_top_narrow/settings.tcl``; the 1.0 top takes
none of them, and its layout is unchanged (rebuild-01).

Hold ECO
--------

With the top's ECO margin of 12 ps, flat timing read the credit inputs'
hold at FF at +7.1 ps (``credit2_dest[0]`` to ``gen_credit[2]``), 5.3 ps
below the top's own reading after the ECO (+12.4 ps), and under the
closure margin of 10 ps. The flat clock check did not hold that margin
then; it now checks setup and hold of every SS and FF session (case
``clock/hold-margin``). The narrow top's ECO keeps 17 ps, which added 56
cells::

    hold_ss_worst_ns 0.0355   setup_ss_worst_ns 0.0878
    hold_ff_worst_ns 0.0171   setup_ff_worst_ns 0.2782

Result
------

=========================================  ====================  ==============
Figure                                     first layout          narrow-02
=========================================  ====================  ==============
east pins off their 1.1 place              2,049                 0
south pins out of their 1.1 order          72                    0
flat skew at SS / FF                       108 / 68 ps           58 / 45 ps
insertion at SS, latest sink               465 ps                451 ps
flat hold at FF, worst                     not kept              +11.5 ps
flat setup at SS, worst                    +28 ps                +28 ps
top's cells, taps and fill out             not kept              33,241
top's hold buffers                         5.94%                 7.77%
router and antenna violations              0                     0
=========================================  ====================  ==============

The worst flat hold at FF is now the slices' own scan path
(``u_bank_even.g_entry[2].data[105]``), as in 1.1, and the worst setup at SS
is inside the scheduler. The first layout's database was overwritten by
the next build, so its cell count and flat hold were not kept; its pin
figures come from the floorplan review, which compared its DEF with the
released 1.1 top.
