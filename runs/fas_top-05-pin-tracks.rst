fas_top-05: partitions on the pin tracks, both partitions' own views
=====================================================================

The scheduler's own views replaced its budget view (82.19 x 82.35 um, from
its global placement), and the slice's were written again from its newer
global placement (185.44 x 90.18 um). The die is now 353.214 x 382.860 um.

A check of the partition pins against the top's track grids found every
one of them off track. Every routing layer of ASAP7 from M2 to M7 takes
pins on its tracks only (RIGHTWAYONGRIDONLY), and the partitions had been
placed on the row grid, which is not a multiple of the M4 pitch::

    u_slice2 R0 6480 193320: 681 of 681 pin shapes off track
    u_sched  R0 197964 150390: 436 of 436 pin shapes off track

The floorplan now moves each partition by less than 0.2 um, up and to the
right, to where most of its pins meet the top's tracks. For the mirrored
slices this cannot cover both pin layers. The M4 tracks (offset 12 nm,
pitch 48 nm) map onto themselves under a mirror only if y0 + H is 24 nm
modulo 48, the M6 tracks (16 nm, 64 nm) only if it is 32 nm modulo 64, and
the two conditions differ modulo 16 nm whatever the height. The slices' M6
pins therefore stay off track in u_slice0 and u_slice1::

    u_slice0 MX 6480 96696: 285 of 681 pin shapes off track M6 285
    u_slice2 R0 6480 192960: 0 of 681 pin shapes off track
    u_sched  R0 197952 150336: 0 of 436 pin shapes off track

The partitions' flow places pins on M4 and M6. With M4 alone on the east
and west edges of the slice, the mirrored copies go fully on track; the
slice has 409 pins on its east edge, against some 930 M4 places at two
tracks apart.

=======================================  ================  =================
Figure (both partitions' own views)      on the row grid   on the pin tracks
=======================================  ================  =================
partition pins off track                 3,160 of 3,160    570 of 3,160
WNS at SS after placement, ns            +0.118            +0.090
TNS at SS, ns                            0                 0
top cells after placement                32,779            32,767
global route overflow                    0                 0
tightest global-route spot               118%              118%
WNS at SS on global routes, ns           +0.117            +0.083
=======================================  ================  =================

The clock pin was also put on its M7 track, which place_pin had not done.
The 28 ps between the two placements lies within what another draw of the
placer moves (1 to 2% of the period, 12 to 24 ps, by the router's guide)
plus the moved pin, and was not chased.

The worst path is now a counter of the register slave (u_ahb.frames[0][31],
+90 ps after placement, +83 ps on global routes): synthesis built each
32-bit counter of the slave as a ripple chain of some 28 OR and AND gates,
which takes about 1000 ps of the period (u_ahb.frames[0][3] to
u_ahb.frames[0][31]). The crossbar paths from the slices follow with about
+120 ps. The global route used 4.5% of M7 and 10 to 14% of M2 to M6, so the
long beat buses could still move up to M7.

The clock trunk script ran again on this placement in a scratch run: the
pin sits on its M7 track at x = 194.96 um, the split at (195.0, 191.4) um,
and the tree below the register root reached the 4,141 registers with 179
buffers, 213 to 232 ps of latency and 19 ps of skew. The partition branches
were not balanced, for the reason given in fas_top-03.
