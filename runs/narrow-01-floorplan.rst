narrow-01: the top in the narrow outline, judged at placement and global routing
=================================================================================

The narrow top keeps the slice column, the pins and the function of release
1.1, and takes the tall scheduler of sched-narrow-01 (44.98 x 152.01 um,
routed, its first views). Each candidate ran the top's own flow on the
patched sources from synthesis through the clock tree to global routing and
its repair (``make -f tools/top.mk TOP_VARIANT=fas_top_narrow
TOP_CROSSBAR_WIDTH=W TOP_SCHED_GAP=G groute-fas_top``, four threads, in a
folder of its own). Timing is at SS with 5% OCV and 35 ps of setup
uncertainty, scan flops and clock gates in. The beat wires were measured by
``flow/fas_top_narrow/beat_wires.tcl`` on each global route, and the maps
drawn by ``scripts/picture_congestion.py`` from the router's overflow report.

The outlines of the plan
------------------------

Both outlines of the plan overflow, and in the same place. The tightest
spot is the channel between ``u_slice1`` and the scheduler at the
scheduler's south end (x = 196.1, y = 115.1 um, 135% of what detailed
routing can fill), and the same corner at its north end comes next::

    316.2 um  first routes 14,492 tracks over, left 2,176 tracks on 1,281 edges
    298.2 um  first routes 19,126 tracks over, left 2,027 tracks, 0.3% of the die above 100%

.. image:: narrow-01-congestion-298.png

Nine tenths or more of what is left over lies in the channel and is vertical (M3,
M5 and M7). 219 of the 326 beat pins of ``u_slice1`` face the scheduler
(y = 115.4 to 139.3 um), and no layer crosses it from west to east, since
it blocks M1 to M6 and M7 runs north and south. Their wires run down the
6 um channel to its south end before they turn east, and those of
``u_slice2`` run up to its north end. The channel has too few vertical
tracks for 219 wires beside the clock trunk on M7. The crossbar column
itself stays clear at 54 um: 27 tracks over, against 219 at 72 um.

The fix
-------

The channel is widened to 9.7 um, the most that stays under the 10 um limit
once the scheduler has been moved onto its pin tracks (up to 0.19 um). That
adds about 60% to its vertical tracks. The 3.7 um is taken back from the
crossbar column, which global routing had shown to be clear at 54 um, so
the die comes back to the plan's aim of 298 um.

=========================================  ===========  ===========  ===========  ===========
Candidate                                  316 um       298 um       302 um       298 um
=========================================  ===========  ===========  ===========  ===========
channel beside the scheduler, um           6            6            9.7          9.7
crossbar column, um                        72           54           54           50
die, um                                    316.170      298.188      301.860      297.864
overflow of the first routes, tracks       14,492       19,126       19,525       29,547
overflow left, tracks (edges)              2,176        2,027        17 (17)      22 (22)
of that in the channel, tracks             1,957        1,980        0            0
of that in the crossbar column, tracks     219          27           17           20
tightest spot, of what routing can fill    135%         136%         102%         104%
beat wires facing the scheduler            219 + 219    219 + 219    219 + 219    219 + 219
mean detour, ``u_slice1`` / ``u_slice2``   8.7 / 7.1    9.7 / 7.5    5.2 / 4.2    4.9 / 5.0
worst detour, um                           42.5         88.7         24.3         34.5
global route wirelength, um                830,582      791,128      800,911      804,594
WNS at SS after placement, ps              +126         +125         +89          +131
WNS at SS on global routes, ps             +63          +45          +30          +35
hold buffers after the clock tree          5.21%        5.30%        5.29%        5.93%
=========================================  ===========  ===========  ===========  ===========

The detour is each beat wire's global route less the half perimeter of its
pins, among the pins that face the scheduler. Release 1.1, whose
scheduler faced no beat pin, had 2.5 and 1.9 um on average and 7.3 um at
worst. The worst paths at placement are the register slave's counters
(``u_ahb.errors[3][5]`` to ``[31]``, +131 ps at 298 um), not the beat or
scheduler paths.

.. image:: narrow-01-congestion-chosen.png

Both widened candidates were taken on through detailed routing in the same
folders, as a check of the choice: no DRC or antenna violation, and setup
+37 ps (302 um) and +62 ps (298 um) on the routed estimate.

Choice
------

The die is 297.864 x 382.860 um (114,040 um2), with a 9.7 um channel
beside the scheduler and a 50 um crossbar column, the narrowest that global
routing and placed timing support among the outlines that the plan and its
fault give. The settings are ``TOP_SCHED_GAP`` and ``TOP_CROSSBAR_WIDTH`` in
``flow/fas_top_narrow/config.mk``.

This departs from the plan, which takes the crossbar column to 54 um only
if global routing shows no overflow there. No width met that literally: the
column kept 219 tracks over at 72 um (with the 6 um channel), 17 at 54 um
and 20 at 50 um, each on an edge with free tracks, and detailed routing
cleared both widened candidates without a violation. At 50 um, 0.5% of the
die stands above 100% at global routing, where 54 um had 0.0%, and the
tightest spot (104%) lies beside the scheduler's south-east corner, at
x = 264.5, y = 120.8 um.

Not checked here: the fallback scheduler (65 x 104 um), which the beat
detours would have called for only if widening the channel had failed, and
the effect of the scheduler's later views, which the release's own runs
take.
