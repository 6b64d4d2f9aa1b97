die-02: the top's own utilization in the narrow outline
=======================================================

The measurement of die-01 was repeated on the routed tops of releases 1.1
and 2.0, with the same script (``die.tcl`` of die-01), the partitions' LEFs
of each release and these layouts:

* release 1.1: ``build/fas_top_counters/8_counters.def`` with
  ``build/fas_sched/views/fas_sched.lef`` (the layouts of signoff-05);
* release 2.0: ``build/fas_top_narrow/7_eco.def`` with
  ``build/fas_sched_narrow/views/fas_sched.lef`` (the layouts of commit
  fdb995d, which the record run signoff-06 built again).

Release 2.0 printed::

    die 114040.2 um2, partitions 73786.6 um2, halos 1409.9 um2, top's region 38843.6 um2
    logic      4188.0 um2  10.78%
    taps        259.1 um2   0.67%
    decap     32263.6 um2  83.06%
    fill        445.0 um2   1.15%
    west        354.4 um2   0.91%
    middle      926.2 um2   2.38%
    east       2907.3 um2   7.48%
    slice column east edge 192.078 um, scheduler east edge 246.774 um

and release 1.1::

    die 135272.9 um2, partitions 73712.6 um2, halos 1374.8 um2, top's region 60185.4 um2
    logic      4623.4 um2   7.68%
    taps        292.9 um2   0.49%
    decap     52893.5 um2  87.88%
    fill        561.5 um2   0.93%
    west        186.4 um2   0.31%
    middle      1096.7 um2   1.82%
    east       3340.3 um2   5.55%
    slice column east edge 192.078 um, scheduler east edge 280.230 um

=========================================  ==============  ==============
Figure                                     1.1             2.0
=========================================  ==============  ==============
die                                        135,273 um2     114,040 um2
top's region outside the partitions        60,185 um2      38,844 um2
top's own cells (taps, decap, fill out)    4,623 um2       4,188 um2
their share of the region                  7.7%            10.8%
decap's share of the region                87.9%           83.1%
=========================================  ==============  ==============

The narrow top's own cells take 435 um2 less than 1.1's. It was synthesized
and laid out with the counters in from the start, where 1.1 added them to
the routed 1.0 top by an ECO (623 um2 over the 4,000 um2 of die-01). Decap
still fills most of the region, since the partitions and the wiring of the
beat buses, not the top's logic, set the outline.
