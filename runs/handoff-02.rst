handoff-02: hand-off constraints and views of the ECO'd top
===========================================================

The top's final layout is now ``7_eco``, the routed top after its hold ECO,
and the stand-alone constraints were written again from it with
``make handoff-sdc HANDOFF_RUN=handoff-02 HANDOFF_TOP_RUN=signoff-02``. The
layouts are those of signoff-02: a build of the same commit in another folder
gave the same ``6_final`` and ``7_eco`` DEF and SPEF files, byte for byte,
and the constraints were written from that build while signoff-02 ran.

Port reference
--------------

The reference register is now ``gen_credit[1].u_credit.entry_dest[0][5]``,
the one nearest the mean at every corner and in both modes.

======  ==========  =========  ==================
Corner  Early (ps)  Late (ps)  Mean of the top's
                               registers (ps)
======  ==========  =========  ==================
SS      382.758     442.883    413.9
TT      289.268     333.190    313.2
FF      237.106     271.809    256.5
======  ==========  =========  ==================

A fault in the views
--------------------

The first view check on the ECO'd top failed on 823 ports: the wrapper read
input setup up to 49 ps better through the block's Liberty than the budgets
give (``ahb_haddr[6]`` +49.4 ps, the credit inputs +27 to +43 ps at SS).
The top's views were still written from ``6_final``, because
``flow/fas_top/views.tcl`` named that stage, so the ECO's delay cells on these
inputs were missing from them. The script now reads the stage that the make
file gives (``7_eco``). signoff-02 itself was built before this fix, so its
views are those of ``6_final``; the sign-off command times the top from its
layout and not from these views, so its verdicts are not touched.

Checks
------

``make handoff-check`` on the views written again from ``7_eco``:

=========  =====  ==================  =================
Session    Ports  Worst setup diff.   Worst hold diff.
=========  =====  ==================  =================
func_ss    3940   +0.000 ps           -0.001 ps
func_tt    3940   +0.000 ps           +0.001 ps
func_ff    3940   -0.001 ps           +0.001 ps
shift_ss   3940   -0.001 ps           -0.001 ps
shift_tt   3940   -0.002 ps           +0.001 ps
shift_ff   3940   +0.000 ps           +0.001 ps
=========  =====  ==================  =================

Every port's slack under the stand-alone constraints equals sign-off's
within 0.002 ps. The LEF has 1,088 west pins on M4 and M6, 2,736 east pins
on M4 and M6 and 117 south pins on M5 and M7, with no fault. In the wrapper
with a register on every port, the views give the budgets within 20 ps at
SS and FF, with 0 faults:

======  =============  ==========================
Corner  Check          Worst difference
======  =============  ==========================
SS      input setup    +14.3 ps (credit1_limit[1])
SS      input hold     -9.7 ps (credit7_limit[2])
SS      output setup   +13.6 ps (scan_out[3])
SS      output hold    +17.6 ps (scan_out[3])
FF      input setup    +5.5 ps (credit7_limit[2])
FF      input hold     -5.1 ps (credit7_limit[2])
FF      output setup   -3.1 ps (credit7_ready)
FF      output hold    +10.4 ps (scan_out[3])
======  =============  ==========================

The cases of ``tests/cases/handoff_sdc`` and ``tests/cases/handoff_views``
derive their bad inputs from these files, so they follow any later
regeneration.
