handoff-03: hand-off constraints and views of the 1.1 top
=========================================================

The stand-alone constraints of release 1.1 stand in
``flow/constraints/handoff_counters``, written by
``make handoff-sdc HANDOFF_RUN=handoff-03 HANDOFF_TOP_RUN=counters-01`` from
the counters ECO (``build/fas_top_counters/8_counters``). The 1.0 files in
``flow/constraints/handoff`` stay as handoff-02 wrote them, and
``make ... RELEASE=1.0`` still checks them. The same command on a build of the
later commit 29dbe6e in another folder, whose ``8_counters`` DEF is that of
signoff-04 byte for byte, wrote the committed files again without a changed
byte. ``make handoff-check`` then ran inside ``make signoff`` of
signoff-04, on that run's own layouts.

Port reference
--------------

The reference register is ``gen_credit[1].u_credit.count[0]`` at SS and FF
and ``gen_credit[1].u_credit.sched_ready_q`` at TT, the one nearest the mean
of the top's registers. The new flops of the ECO join that mean:

======  ============================  ============================  ===================
Corner  Early, 1.0 / 1.1 (ps)         Late, 1.0 / 1.1 (ps)          Mean of the top's
                                                                    registers, 1.0 / 1.1
======  ============================  ============================  ===================
SS      382.758 / 382.065             442.883 / 441.885             413.9 / 415.4
TT      289.268 / 292.603             333.190 / 335.754             313.2 / 314.4
FF      237.106 / 236.416             271.809 / 270.960             256.5 / 257.5
======  ============================  ============================  ===================

Checks
------

Every port's slack under the stand-alone constraints equals sign-off's
within 0.001 ps in all six sessions (1.0: 0.002 ps):

=========  =====  ==================  =================
Session    Ports  Worst setup diff.   Worst hold diff.
=========  =====  ==================  =================
func_ss    3940   -0.001 ps           -0.001 ps
func_tt    3940   +0.001 ps           +0.001 ps
func_ff    3940   +0.001 ps           +0.001 ps
shift_ss   3940   -0.001 ps           -0.001 ps
shift_tt   3940   +0.001 ps           +0.001 ps
shift_ff   3940   +0.001 ps           +0.001 ps
=========  =====  ==================  =================

The LEF of 1.1 has the pins of 1.0: 1,088 west on M4 and M6, 2,736 east on
M4 and M6 and 117 south on M5 and M7, 3,941 in all, with no fault. In the
wrapper with a register on every port, the views give the budgets within
20 ps at SS and FF, with 0 faults:

======  =============  ================================  ================================
Corner  Check          1.0 (handoff-02)                  1.1 (signoff-04)
======  =============  ================================  ================================
SS      input setup    +14.3 ps (``credit1_limit[1]``)   +14.7 ps (``credit2_limit[4]``)
SS      input hold     -9.7 ps (``credit7_limit[2]``)    -9.7 ps (``credit7_limit[2]``)
SS      output setup   +13.6 ps (``scan_out[3]``)        +13.8 ps (``scan_out[3]``)
SS      output hold    +17.6 ps (``scan_out[3]``)        +17.8 ps (``scan_out[3]``)
FF      input setup    +5.5 ps (``credit7_limit[2]``)    +5.5 ps (``credit7_limit[2]``)
FF      input hold     -5.1 ps (``credit7_limit[2]``)    -5.1 ps (``credit7_limit[2]``)
FF      output setup   -3.1 ps (``credit7_ready``)       -3.1 ps (``plane7_data[91]``)
FF      output hold    +10.4 ps (``scan_out[3]``)        +10.4 ps (``scan_out[3]``)
======  =============  ================================  ================================
