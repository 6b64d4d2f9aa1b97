fas_top-08: the top routed to GDS
==================================

The top was built again from synthesis on the final partition views
(route-08 slice, route-09 scheduler), with the fixes of fas_top-07 and a new
M8 mesh, and went through detailed routing with no violation.

Power grid
----------

Sign-off's IR check on the first routed top read 4.63% on ``VDD`` against
the top's share of 2.5%, at the centre of ``u_slice3``. The partitions feed
the top's M7 straps, which cross them every 12.5 um, and M8 stood only in
the bump bundles, 50 um apart for each net. A slice's current then ran up to
25 um along M7 (0.74 ohm/um at 0.544 um wide) to reach a bundle. M8 is now a
mesh with one strap of each net every 12.5 um, joined to M9 under the
bundles, and M9 keeps the bundles where the bumps stand. That brought the
drop to 2.93% on ``VDD`` and 3.04% on ``VSS``, still over the share, at the
middle of ``u_slice1`` and of ``u_sched``.

The drop analysis takes the current of each partition supply pin at the
pin's middle, which is the partition's middle in x, and the nearest M7
strap of each net lay 1.5 to 4.8 um from there along the M6 pin (1.3 ohm/um
at 0.288 um wide), with about 3 mA on each pin. A pair of M7 straps, VSS
west and VDD east, now runs over the middle of every partition, 0.1 um to
each side of it. Sign-off's IR check then passed::

    PASS  ir  2 of 2 items passed
      drop/VDD: 1.9433 % (at most 2.5), 13.6 mV at u_slice1 (99.279, 144.735)
      drop/VSS: 1.586 % (at most 2.5), 11.1 mV at u_sched (239.163, 189.729)

Added to each partition's own drop, the worst rail reads 0.468 + 1.943 =
2.41% (scheduler and top on ``VDD``), within the 3% of the specification
(targets-02). The drop is read with the whole of every M9 bundle as an
ideal supply, which stands for the bumps; drop in the chip's grid above
them is not part of the figure.

Clock trunk
-----------

Before padding, at SS, the partitions' pins plus their own insertion and
the top's registers arrived as follows (ps)::

    Clock trunk: round 0, registers 353.2 u_sched 313.9 u_slice0 400.4 u_slice1 400.4 u_slice2 398.3 u_slice3 398.3
    Clock trunk: round 1, registers 410.2 u_sched 407.8 u_slice0 399.2 u_slice1 399.2 u_slice2 397.3 u_slice3 397.4

Eight BUFx2 pads went on the registers' and the scheduler's branches. At FF
the groups lie between 237.0 and 245.2 ps. Flat, the skew is 65 ps at SS
(flat-02).

Repair
------

On the global routes two buffers of the scan enable's tree drove pins over
their slew limit (20 items, among them ``u_slice0/scan_en``), and both were
sized up to BUFx12f, after which no pin was over a limit and the full
electrical repair did not run. The top kept 31,224 cells, against 51,860 in
fas_top-07.

Taps
----

Sign-off's well check on the merged layout failed 2,714 n-wells, all inside
the partitions. It finds a tap among the masters of the level that it
checks, and the top used ``TAPCELL_ASAP7_75t_R`` where the partitions use
``TAPCELL_ASAP7_75t_L``, so the partitions' taps were not seen as taps at
the top. The top now places the partitions' tap cell.

=================================  ===================
Figure                             fas_top
=================================  ===================
die, um                            353.322 x 382.860
core utilization at the start      56.93%
cells (taps and fill out)          31,224
hold buffers                       2,401 (5.5%)
threshold mix                      90.9% RVT, 9.1% LVT
WNS setup, SS / FF                 +0.112 / +0.307 ns
WNS hold, SS / FF                  +0.043 / +0.002 ns
insertion, top pin to own flops    391 to 424 ps at SS
global route, edges over 75%       21, each with free tracks
detailed route violations          0
=================================  ===================

The top is timed here with the partitions' routed timing views at each
corner. Flat timing of both levels is in flat-02.
