route-03: scheduler to GDS
==========================

The scheduler went from synthesis to GDS with ``make -f tools/tools.mk
gds-fas_sched``, on the RTL of commit 6f8a258 (the work tree's RTL was
being edited at the time, so a copy of that commit's files was passed as
``VERILOG_FILES``). From synthesis to GDS it took under 2 minutes at 4
threads, 9 s of it in detailed routing. The macros are placed as in route-02, and the register
files hang on the register tree as in route-01. Setup and hold are repaired
at SS and FF together after the tree and again on the global routes, with
a hold margin of 10 ps. The final figures are with parasitics extracted
from the routed layout, the same SPEF at both corners, because ASAP7 has
one set of extraction rules.

==========================  ============  ============  ============  ============
Figure                      Placement     Tree          Global route  Extracted
==========================  ============  ============  ============  ============
WNS setup, SS, ns           +0.057        +0.030        +0.014        +0.017
WNS setup, FF, ns           n/a           +0.133        +0.143        +0.147
WNS hold, SS, ns            not timed     +0.015        +0.013        +0.015
WNS hold, FF, ns            not timed     +0.010        +0.011        +0.011
TNS setup and hold          0             0             0             0
cells (taps and fill out)   16,031        17,746        17,803        17,803
hold buffers                0             1,618         1,675         1,675
hold buffer area            0             5.2%          5.6%          5.6%
utilization                 61.8%         64.3%         64.6%         64.6%
==========================  ============  ============  ============  ============

The worst setup path runs through the booking logic again
(``u_book.plane_excess[44]`` to ``u_book.continues[6]``, +16.9 ps). The worst
hold path at FF is a scan shift hop from ``u_seq.write_data[29]`` to
``u_seq.write_data[28]`` (+11.3 ps).

Clock tree
----------

The tree has 3,322 sinks, 87 buffers and ten macro leaf buffers, three
levels deep. Insertion and skew are read without the derates, from the
clock port, with the SDC's driving cell on it.

=================================  ==============  =============
Figure                             SS              FF
=================================  ==============  =============
insertion at the tree's estimate   149.6-155.3 ps  n/a
insertion, extracted               127.2-154.2 ps  73.0-91.3 ps
skew, extracted                    27.0 ps         18.3 ps
=================================  ==============  =============

Both are within the partition's 200 ps and 30 ps at SS. The latest pin at
SS is a register file clock pin (``g_bank[0]`` ``rclk``).

Routing
-------

Global routing has no overflow of real tracks. After the repair, 6 gcell
edges carry one track more than the 25% derated capacity, all at the west
edge of the R0 macros, where the router reports free tracks::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Detailed routing ended with no violation and no antenna fault. The kit's
LEF has no antenna rules, so the antenna check finds nothing by
construction. Fill and decap cells of all three thresholds fill the rows
after routing, and ``6_final.def`` is written before extraction. The GDS
merge found no missing cell other than the register files, which have no
layout in the kit and are left empty.

Not checked
-------------

DRC of the GDS, LVS and IR drop were not run. The register file timing
rests on their typical-only views and is an estimate.
