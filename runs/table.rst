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
sims-01         all         scan shift, placed       n/a      n/a     not timed   n/a       n/a       as flow-01
                            netlists
sims-02         all         four-state reset, RTL    n/a      n/a     n/a         n/a       n/a       n/a
route-01        fas_sched   clock tree, scratch      +0.027   0       +0.010 FF   0         0         hold buffers 5.2%
                            detailed route
route-02        fas_sched   detailed route, stopped  +0.012   0       +0.010 FF   0         585, 649  dies 81.8 and 82.2 um wide
route-03        fas_sched   GDS, extracted           +0.017   0       +0.011 FF   0 (6)†    0         die 81.8 x 82.1 um,
                                                                                                      hold buffers 5.6%
route-04        fas_slice   GDS, extracted           +0.083   0       +0.010 FF   0 (190)†  0         die 185.6 x 90.2 um,
                                                                                                      hold buffers 6.1%
route-05        fas_slice   GDS, extracted           +0.101   0       +0.009 FF   0 (163)†  0         die 185.6 x 90.2 um,
                                                                                                      hold buffers 5.3%
route-06        fas_sched   sign-off slack and       +0.034   0       +0.010      n/a       n/a       as route-07
                            electrical, passed
route-07        fas_sched   GDS, extracted           +0.017   0       +0.010 FF   0 (5)†    0         die 82.2 x 82.4 um,
                                                                                                      hold buffers 5.3%
route-07        fas_slice   GDS, extracted           +0.039   0       +0.010 FF   0 (189)†  0         die 185.6 x 90.2 um,
                                                                                                      hold buffers 5.0%
route-08        fas_sched   GDS, extracted,          +0.038   0       +0.012 FF   0 (5)†    0         die 82.2 x 82.4 um,
                            sign-off slack and                                                        hold buffers 5.4%
                            electrical passed
route-08        fas_slice   GDS, extracted,          +0.075   0       +0.009 FF   0 (116)†  0         die 185.6 x 90.2 um,
                            sign-off slack and                                                        hold buffers 4.5%
                            electrical passed
flat-01         all         flat timing, placed top  -1.649   -12519  -1.567      n/a       n/a       no trunk, top not routed
route-09        fas_sched   GDS, extracted, IR       +0.024   0       +0.011 FF   0 (8)†    0         die 82.1 x 82.4 um,
                            drop 1.08% to 0.47%                                                       hold buffers 4.9%
fas_top-07      fas_top     detailed route, stopped  +0.015   0       +0.011 FF   0 (21)†   8         51,860 cells after
                                                                                                      global-route repair
fas_top-08      fas_top     GDS, extracted           +0.112   0       +0.004 FF   0 (23)†   0         die 353.3 x 382.9 um,
                                                                                                      hold buffers 5.5%
flat-02         all         flat timing, routed      +0.024   0       +0.002 FF   n/a       n/a       skew 65 ps, insertion
                                                                                                      424 ps at SS
sims-03         all         scan shift and reset,    n/a      n/a     n/a         n/a       n/a       as flat-02
                            routed netlists
targets-01      all         design target checks,    n/a      n/a     n/a         n/a       n/a       mixed builds
                            first run
signoff-01      all         whole sign-off, PASS     +0.033   0       +0.006      n/a       0         three levels, 29 checks
                            at every level                                                            at the top
targets-02      all         design target checks     n/a      n/a     n/a         n/a       n/a       as signoff-01
route-10        fas_slice   clock tree attempts,     +0.074   0       +0.011 FF   n/a       0         skew 29.6 to 44.9 ps below
                            from route-08's place                                                     the pin; share raised
flow-02         fas_sched,  shared procedures,       n/a      n/a     n/a         n/a       n/a       byte-identical results
                fas_top     stages rerun
cases-01        all         bad inputs of our        n/a      n/a     n/a         n/a       n/a       as signoff-01
                            checks
mutants-01      all         better tests for         n/a      n/a     n/a         n/a       n/a       scheduler 27 and 20,
                            survivors, two proofs                                                     top 29 and 17 caught
handoff-01      fas_top     stand-alone SDC and      n/a      n/a     n/a         n/a       n/a       as fas_top-08
                            view checks
latency-01      all         latency windows          n/a      n/a     n/a         n/a       n/a       as flat-02
die-01          fas_top     die cost measured        n/a      n/a     n/a         n/a       n/a       top's cells 6.6% of
                                                                                                      its own area
signoff-02      all         clean build, ECO,        +0.035   0       +0.012 FF   0         0         die 353.3 x 382.9 um,
                            sign-off of every level                                                   top hold cells 4.1%
eco-01          fas_top     hold ECO, 416 cells      +0.089   0       +0.012 FF   0         0         as signoff-02
flat-03         all         flat timing, closed      +0.026   0       +0.0115 FF  n/a       n/a       skew 72 ps, insertion
                                                                                                      429 ps at SS
latency-02      all         latency windows,         n/a      n/a     n/a         n/a       n/a       as signoff-02
                            closed design
handoff-02      fas_top     hand-off SDC of 7_eco,   n/a      n/a     n/a         n/a       n/a       as signoff-02
                            view fault fixed
signoff-03      all         release 1.0, PASS at     +0.035   0       +0.012 FF   0         0         as signoff-02
                            every level and scripts
counters-01     fas_top     counters ECO on the      +0.070   0       +0.0107 FF  0         0         2,226 cells added, 372
                            routed 1.0 top, seven                                                     removed; layout's own
                            attempts                                                                  extraction
handoff-03      fas_top     hand-off SDC and views   n/a      n/a     n/a         n/a       n/a       as signoff-04
                            of release 1.1
signoff-04      all         clean build of 1.1,      +0.035   0       +0.012 FF   0         0         die 353.3 x 382.9 um,
                            record; PASS at every                                                     top hold cells 3.9%
                            level after goal fix
flat-04         all         flat timing, clock and   +0.026   0       +0.0115 FF  n/a       n/a       skew 74 ps, insertion
                            latency windows of 1.1                                                    431 ps at SS
signoff-05      all         release 1.1, PASS at     +0.035   0       +0.012 FF   0         0         as signoff-04
                            every level and scripts
rebuild-01      all         release 1.1 built again  n/a      n/a     n/a         n/a       n/a       DEF, SPEF, GDS as
                            after the 2.0 changes                                                     signoff-05 byte for byte
sched-narrow-   2.0 sched   placement to sign-off,   +0.039   0       +0.016 FF   23†       0         die 45.0 x 152.0 um
01                          PASS
narrow-01       2.0 top     placement and global     +0.131   0       not timed   22†       0         die 297.9 x 382.9 um
                            route, four outlines
narrow-02       2.0 top     pins, clock trunk, hold  +0.028   0       +0.0115 FF  n/a       0         skew 58 ps at SS, top
                            ECO, flat                                                                 hold buffers 7.77%
die-02          2.0 top     top's own utilization    n/a      n/a     n/a         n/a       n/a       10.8% of the top's
                                                                                                      region (1.1: 7.7%)
signoff-06      all         record of release 2.0,   +0.039   0       +0.009 FF   0         0         die 114,040 um2, top
                            PASS at every level and                                                   hold cells 7.77%
                            scripts
flat-05         all         flat timing, clock and   +0.028   0       +0.0115 FF  n/a       n/a       skew 58 ps, insertion
                            latency windows of 2.0                                                    451 ps at SS
handoff-04      fas_top     stand-alone constraints  n/a      n/a     n/a         n/a       n/a       slacks within 0.001 ps
                            and views of 2.0                                                          of sign-off
signoff-07      all         release 2.0, PASS at     +0.039   0       +0.009 FF   0         0         as signoff-06
                            every level and scripts
spare-01        all         2.1 layouts with spare   +0.083   0       +0.018 FF   47†       0         193 spare groups, die as
                            and version cells                                                         2.0
handoff-05      fas_top     stand-alone constraints  n/a      n/a     n/a         n/a       n/a       slacks within 0.001 ps
                            and views of 2.1                                                          of sign-off
flat-06         all         flat timing, clock and   +0.024   0       +0.013 FF   n/a       n/a       skew 64 ps, insertion
                            latency windows of 2.1                                                    464 ps at SS
signoff-08      all         record of 2.1, PASS at   +0.035   0       +0.013 FF   0         0         as spare-01
                            every level and scripts
rebuild-02      all         2.0 built again after    as       0       as          0         0         signoff-06's layouts
                            2.1, signed off again    2.0              2.0                             byte for byte
cases-02        checks      our own checks on their  n/a      n/a     n/a         n/a       n/a       13 folders passed
                            bad inputs at 2.1
signoff-09      all         release 2.1, PASS at     +0.035   0       +0.013 FF   0         0         as spare-01, byte for
                            every level and scripts                                                   byte
status-01       top         2.2 metal-only ECO on    +0.083   0       +0.018 FF   0         0         15 spares, 34 nets, V1 to
                            the 2.1 top                                                               V6 and M2 to M6 changed
flat-07         all         2.2 flat, and the port   +0.024   0       +0.013 FF   n/a       n/a       tolerance 18/28 ps for 2.1
                            tolerance from the mean                                                   and 2.2 alike
handoff-06      top         2.2 hand-off             n/a      n/a     n/a         n/a       n/a       constraints as 2.1's
signoff-10      all         record of 2.2, OPEN at   +0.035   0       +0.013 FF   0         0         frozen's M1 pending
                            the top on frozen's M1
signoff-11      all         release 2.2, FAIL at     +0.035   0       +0.013 FF   0         0         as signoff-10; 2.1 levels
                            the top on frozen's M1                                                    byte for byte
rebuild-03      all         2.1 byte for byte; 2.1,  as each  0       as each     0         0         PASS at every level of
                            2.0, 1.1, 1.0 signed     release          release                         2.1, 2.0, 1.1 and 1.0
                            off again after 2.2
fix-01          checks      2.2 defects: 2.3 bench   n/a      n/a     n/a         n/a       n/a       each case fails on 2.2,
                            on 2.2 and 2.3 RTL,                                                       passes on 2.3
                            flat check cases
fix-02          all         2.3 laid out at every    +0.022   0       +0.015 FF   10 on 9   0         scheduler in the 2.0
                            level (flow's figures)                                edges‡              outline; first try missed
                                                                                                      its goal and IR share
flat-08         all         2.3 flat, parasitics     +0.022   0       +0.012 FF   n/a       n/a       tolerance 11/29 ps
                            and endpoints judged
handoff-07      top         2.3 stand-alone          n/a      n/a     n/a         n/a       n/a       constraints of the new
                            constraints                                                               top
signoff-12      all         record of 2.3, PASS at   +0.033   0       +0.001 FF   0         0         top run again after the
                            every level                                                               partitions (levels)
signoff-13      all         release 2.3, PASS at     +0.033   0       +0.001 FF   0         0         signoff-12's layouts and
                            every level and scripts                                                   figures
flat-09         all         the flat check's lists   as each  0       as each     n/a       n/a       66 passed at each
                            for 2.1, 2.0, 1.1, 1.0   release          release                         release
cases-03        checks      our own checks on their  n/a      n/a     n/a         n/a       n/a       17 folders passed
                            bad inputs at 2.2
credit-01       checks      2.3 defect: 2.4 bench    n/a      n/a     n/a         n/a       n/a       fails on 2.3, passes on
                            on 2.3 and 2.4 RTL                                                        2.4 (236 of 391 cycles)
credit-02       sched, top  2.4 laid out, the slice  +0.014   0       +0.014 FF   8 on 8    0         scheduler one row taller;
                            2.3's (flow's figures)                                edges†              trunk split net on M6-M7
flat-10         all         2.4 flat                 +0.014   0       +0.014 FF   n/a       n/a       tolerance 18/25 ps
handoff-08      top         2.4 stand-alone          n/a      n/a     n/a         n/a       n/a       constraints of the new
                            constraints                                                               top
signoff-14      all         record of 2.4, PASS at   +0.034   0       +0.001 FF   0         0         one new survivor at the
                            every level                                                               top's draw
signoff-15      all         release 2.4, PASS at     +0.034   0       +0.001 FF   0         0         signoff-14's layouts and
                            every level and scripts                                                   figures
==============  ==========  =======================  =======  ======  ==========  ========  ========  ==========================

\* synthesis's own estimate of the layout.

† gcell edges above the 25% derated global-route capacity, each with free
tracks. No edge is short of real tracks.

‡ as †, but 3 of the edges were short of real tracks at global routing;
detailed routing ended with no violation.

From route-01 on, timing is with a built tree at SS and FF: WNS is setup at
SS, and Hold is the worst hold slack of the two corners.
