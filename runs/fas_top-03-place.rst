fas_top-03: top placement with the slice's own views
=====================================================

The top was placed again with timing and abstract views written from the
slice's global placement (180.79 x 90.18 um) and with the scheduler still a
budget view of the planned 85 x 85 um. Scan flops were swapped in at the
floorplan and stitched by location after a first global placement, four
chains of 1,035 or 1,036 flops behind the scheduler's chains.

The outline follows from the partitions. The core is 349.218 x 380.700 um
and the die 351.378 x 382.860 um, so the aspect is 0.92. The top's own
cells are 2,412 um2 after synthesis, 4,307 um2 at 56%, against some
54,800 um2 beside the slice column less the scheduler, so they do not set
the width. The crossbar column does: it carries the four slices' beat buses
(1,304 wires) from south to north, and 72 um of it gives 4,600 vertical
tracks on M3, M5 and M7, of which the buses take 28%. The partitions and the
top's cells fill 56.3% of the core at the start.

Placement met the clock with ideal clocks::

    wns_ns 0.000   (worst slack +50.7 ps, u_slice3/scan_out[2] to u_sched/scan_in[2])
    tns_ns 0.000
    top_cells 32695
    top_cell_area_um2 4138.3

The worst path of the top's own logic runs from u_slice0/beat_header[60] to
u_crossbar.plane_header[508] (plane 7), with +77 ps. It crosses some 470 um
through twelve BUFx2 repeaters, which take 700 ps of the 980 ps that the
slice's 700 ps budget leaves.

Of the 32,695 cells, 16,754 come from synthesis, 3,871 are port buffers and
about 11,000 are repeaters that timing-driven placement put on the beat
buses (repair_design added 1,138 um2 there). Each beat bit reaches all eight
plane bands along the east edge, so the count follows from the crossbar
itself and not from a setting.

A global route of this placement in a scratch run ended with no overflow;
the tightest spot was 114% at (334, 135) um, in front of the plane 2 and 3
pins, and 0.2% of the die was above 100%. Its slack on global-route
parasitics was +66.8 ps.

The clock trunk script ran on this placement in a scratch run. It put two
trunk buffers and the split on M7 under the channel beside the scheduler,
and the tree builder gave the top's 4,141 registers 265 buffers with 20 ps
of skew and 203 to 223 ps below the register root. The branches to the
partitions could not be balanced, because the slice view comes from a
placement without a tree: its clock pin carries the load of all its flops,
and the branch buffer in front of it takes 683 ps.

What was not checked: hold (the fast corner is not loaded before the tree),
the scheduler's real view, and the IR drop of the grid.
