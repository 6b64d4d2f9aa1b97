sims-03: scan shift through the routed netlists, reset after the last RTL changes
=================================================================================

The scan shift of sims-01 ran again on the routed netlists
(``make scan-shift-routed``): the slice of route-08, the scheduler of route-09
and the top of fas_top-08, the top with both partitions' routed netlists
linked in. Hold buffers and the clock trees sit on the chains now, and every
chain still shifted its stitched length with the expected inversion and no
wrong or unknown bit::

    fas_slice: chains of 1873, 1873, 1873 and 1872 flops, scan shift PASS
    fas_sched: chains of 831, 830, 831 and 830 flops, scan shift PASS
    fas_top:   chains of 9359, 9357, 9358 and 9353 flops, scan shift PASS

The four-state reset simulation (``make reset-sim``) ran again on the RTL
after the booking fix and the simpler booking floor, and passed at every
level::

    fas_slice: 8 control and 9 payload outputs, known from cycle 2
    fas_sched: 19 control and 16 payload outputs, known from cycle 2; the
               decision payload stays unknown while its valid is low
    fas_top:   24 control and 40 payload outputs, known from cycle 7

Both checks were seen to fail on bad inputs in sims-01 and sims-02, and
their scripts have not changed since.
