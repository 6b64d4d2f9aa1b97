fas_top-07: first clock trunk and routes of the top
===================================================

The top went through its clock tree, routing and fill for the first time,
on the routed partitions' views (route-08 slice, route-09 scheduler before
its grid change).

Clock trunk
-----------

The trunk runs north on M7 from the clock pin in the channel between the
slice column and the scheduler, with a BUFx12f every 60 um, to a split at
the column's mid-height. From there matched branches go to a sub-split
between each pair of slices, to the scheduler and to the root of the top's
own registers, whose 4,141 flops alone get a tree from the tree builder
(4 levels, 14 ps of skew at its estimate). The branches were then padded
with BUFx2 cells until every group's mean arrival, the partition's own
insertion counted from its timing view, met the latest group's. Before
padding, at SS::

    Clock trunk: round 0, registers 351.9 u_sched 323.8 u_slice0 400.5 u_slice1 400.6 u_slice2 398.4 u_slice3 398.4

The first script read the timer's arrivals as nanoseconds and padded every
branch in each of 40 rounds (200 pads), and the second overshot the
scheduler by 25 ps with a guessed pad delay of 15 ps. With a pad of 18 ps
and the target fixed at the latest group before padding, one round of 7 pads
left every group within 8 ps at SS and 14 ps at FF.

Routing
-------

Global routing overflowed nowhere, but its repair inserted 24,531 buffers
(the top grew from 29,874 to 51,860 cells)::

    [INFO RSZ-9972] Found 17038 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 24531 buffers in 23283 nets.

No net was over a slew, load or fanout limit before that repair (a trial
that skipped it had none before or after, with setup at +0.081 ns against
+0.015 ns with it). Detailed routing then left 8 violations, all at the
scheduler's west edge::

    violation type: Short
        srcs: net:_05631_ net:VSS
        bbox = (197.9890, 191.4240) - (197.9920, 191.4560) on Layer M6

The top's M5 and M6 straps stopped 45 nm short of the scheduler, where its
M4 pins sit, and the router's vias to those pins met the strap ends.

Fixes, in fas_top-08:

* The partitions' grid takes the placement halo (0.54 um), so the top's
  straps below M7 stop that far from every partition. No strap end is left
  within 1 um of the scheduler's west edge.
* On the global routes, a buffer that drives a pin over its limit is sized
  up, and the full electrical repair runs only if a miss is left after that.
* The scan enable's nets are repaired at placement and after the tree with
  the case analysis lifted, as the partitions do on the global routes, and
  with a fifth of each slew limit in hand. Without that the net to a slice's
  ``scan_en`` pin read 322 ps against the pin's 290 ps limit on the routes.

A trial with a hold margin of 25 ps in the top, meant for the port paths
that failed in the first flat run (flat-01's successor on the routed top),
doubled the hold buffers to 9.4% of cell area. The cause was the flat run's
reference for the port budgets, which is fixed in the flat script instead
(flat-02), and the margin went back to 10 ps.
