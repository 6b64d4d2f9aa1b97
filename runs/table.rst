Runs
====

Timing is setup at SS with ideal clocks unless a tree is named. WNS is the
worst slack, positive where the clock is met. Each run has its record in
``RUN-*.rst`` beside this file.

==============  ==========  =======================  =======  ======  ==========  ========  ========  ==========================
Run             Level       Stage reached            WNS, ns  TNS     Hold        Overflow  DRC       Area
==============  ==========  =======================  =======  ======  ==========  ========  ========  ==========================
partitions-01   fas_slice   synthesis                +0.003*  n/a     not timed   n/a       n/a       8,685 um2 of cells, macros
partitions-01   fas_sched   synthesis                +0.006*  n/a     not timed   n/a       n/a       3,328 um2 of cells, macros
partitions-02   fas_slice   placement                +0.154   0       not timed   not run   not run   die 135.4 x 90.2 um
partitions-02   fas_sched   placement                +0.056   0       not timed   not run   not run   die 75.0 x 75.1 um
partitions-03   both        global placement,        n/a      n/a     not timed   not run   not run   as partitions-02
                            equivalence, CI checks
fas_top-01      fas_top     floorplan, power grid    n/a      n/a     not timed   not run   not run   placeholder views
fas_top-02      fas_top     placement                -0.062   -0.446  not timed   not run   not run   budget views
fas_top-03      fas_top     placement, global route  +0.051   0       not timed   0         not run   die 351.4 x 382.9 um
fas_top-04      fas_top     early sign-off           n/a      n/a     not timed   n/a       n/a       as fas_top-03
fas_top-05      fas_top     placement, global route  +0.090   0       not timed   0         not run   die 353.2 x 382.9 um
partitions-04   fas_slice   placement                +0.085   0       not timed   not run   not run   die 185.6 x 90.2 um
partitions-04   fas_sched   placement                +0.053   0       not timed   not run   not run   die 81.9 x 82.1 um
fas_top-06      fas_top     placement                +0.109   0       not timed   not run   not run   die 353.1 x 382.9 um
flow-01         all         CI to placement,         +0.053   0       not timed   not run   not run   as partitions-04, fas_top-06
                            early sign-off
==============  ==========  =======================  =======  ======  ==========  ========  ========  ==========================

\* synthesis's own estimate of the layout.
