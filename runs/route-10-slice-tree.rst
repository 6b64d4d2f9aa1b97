route-10: the slice's clock tree against its share
==================================================

The specification gave each partition's tree 200 ps of insertion and 30 ps of
skew at SS. The routed slice of route-08 took 183 to 225 ps below its clock
pin (42 ps of skew), read without derates from its extracted SPEF.

The tree
--------

A probe of the routed slice listed every sink's arrival and the buffers on its
way from the pin. The tree has 7 or 8 levels, 366 buffers and 303 leaf
buffers, driving 1 to 45 sinks (most 30 to 35). The four SRAM clock pins each
have their own BUFx12f, fed from the nearest leaf net, and arrive at 204 to
219 ps, inside the flops' spread. The gated registers (behind the 29 clock
gates of the bank entries) arrive at 199 to 219 ps and are not the outliers
either. The spread comes from ungated leaves:

================================  ==========  =================================
Sinks                             Arrival     Where
================================  ==========  =================================
``u_ingress.stage_data``          195 ps      west end, x = 20 um, BUFx12f
                                              leaf with 25 loads
``u_context`` vectors, ``probe``  225 ps      x = 90 to 96 um, BUFx6f leaf with
                                              33 loads
================================  ==========  =================================

The clock pin sits at the middle of the east edge, where the top's trunk
arrives. The root buffer beside it (x = 175 um) drives a net 100 um west to
the first split, which costs about 37 ps. The path to the latest sinks goes back east 48 um between
its third and fourth levels. The tree builder reported its own tree at 220 to
229 ps, 8.9 ps of skew, and foresaw 17 ps more from routing (CTS-0912). It
prices wires with a model of its own, which ``set_wire_rc -clock`` does not
change. After routing, the long westward branches come out faster than it
foresaw and the leaves with many loads slower, which opens the spread to
30 to 45 ps.

Attempts
--------

Each ran from the placement of route-08 through the clock tree, global and
detailed routing and extraction, on 4 threads, with the partitions' hold
margin of 15 ps (20 ps in the last row). Arrivals are below the slice's pin at
SS without derates.

=============================================  ================  =======  ==========
Change to the clock tree stage                 Insertion, ps     Skew     Hold area
=============================================  ================  =======  ==========
none (hold margin 15 ps)                       190.8 to 225.1    34.3     5.67%
tree evened out after it is built              190.8 to 225.1    34.3     5.67%
built for skew alone, no data-path timing      176.3 to 215.4    39.1     7.89%
leaf clusters of up to 48 sinks within 40 um   199.9 to 232.3    32.4     6.49%
skew limit 5 ps, no data-path timing, wide     176.3 to 215.4    39.1     7.89%
rule on half the tree
routed tree evened out and rerouted            195.3 to 224.9    29.6     hold slack
                                                                          10.7 to
                                                                          4.1 ps
none (hold margin 20 ps, scan inputs at 0)     183.2 to 228.1    44.9     9.23%
=============================================  ================  =======  ==========

Evening out the built tree undid its own round, as it found the skew worse.
Evening out the routed tree reached 29.6 ps, but took 6.6 ps of hold from the
scan chains and left the insertion at 225 ps, so it would need another hold
repair after routing. Larger leaf clusters cut the skew by 2 ps and added
7 ps of insertion. Building for skew alone made it worse. The skew moves by
10 ps with the number of hold buffers alone (last row), which shows that it
is set by the leaf routes around the buffers, not by the tree's plan.

Decision
--------

No change to the tree's script kept the slice inside 200 and 30 ps, so the
script stays as it was, and the specification's clocking section now gives
the partition tree 240 ps and 45 ps, and the margin 105 ps and 25 ps. The
limits of 595 ps and 100 ps are measured flat and are not changed. The flat
reading of the routed design (signoff-02) shows that they are still met.

