route-06: scheduler sign-off, slack and electrical
==================================================

Sign-off's slack and electrical checks ran on the scheduler's layout, with
``signoff run signoff/fas_sched.toml --only slack,electrical -j 4``. They
read ``build/fas_sched/6_final.def`` and ``6_final.gds``, extract the
parasitics again and time both modes at both corners.

Net names that break SPEF
-------------------------

The first run, on the layout of route-03, could not time at all::

    ERROR slack        0 of 1 items passed, 38 s
        error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 16023, syntax error

The line names a net of a macro leaf buffer, whose name the tree stage had
made from the macro's name with its escaped brackets left in
(``clknet_clkbuf_macro_g_bank\_0\__u_bank_u_sram_u_macro_rclk``). The flow's
own extraction and SPEF reader had taken it. The tree stage now keeps
letters, digits and underscores only
(``clknet_clkbuf_macro_g_bank_0_u_bank_u_sram_u_macro_rclk``).

Ports without a buffer
----------------------

The second run, on the same layout with the new names, timed it::

    FAIL  electrical   12 of 13 items passed, 137 s
        fail port_buffers: 12 ports meet logic with no buffer or pad between: credit0_valid,
          credit1_valid, credit2_valid, credit3_valid, credit4_valid and 7 more
    PASS  slack        36 of 36 items passed, 137 s
    figures: period_ns=1.176 setup_slack_ns=0.031944 hold_slack_ns=0.01065

Sign-off's setup slack was 15 ps better than the flow's (+0.017 ns) and its
hold slack equal to it (+0.011 ns). Placement buffered only the ports whose
nets repair had to buffer, so inputs with few loads, such as the credit
valids, reached an inverter and a gate directly. Placement now puts a buffer
on every input port (``buffer_ports -inputs``) before design repair.

Result
------

On the layout of route-07, with both fixes, both checks passed::

    PASS  electrical   13 of 13 items passed, 136 s
    PASS  slack        36 of 36 items passed, 136 s
        note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    figures: period_ns=1.176 setup_slack_ns=0.033709 hold_slack_ns=0.009689
    SIGNOFF PARTIAL fas_sched (not signed off): 2 passed; not run: lock, design, ...

====================  ============  ===========  ==========  ==========  =========
Run on                Verdict       Setup, ns    Flow        Hold, ns    Flow
====================  ============  ===========  ==========  ==========  =========
route-03 layout       ERROR, ERROR  not timed    +0.017      not timed   +0.011
same, nets renamed    PASS, FAIL    +0.032       +0.017      +0.011      +0.011
route-07 layout       PASS, PASS    +0.034       +0.017      +0.010      +0.010
====================  ============  ===========  ==========  ==========  =========

Verdicts are slack, then electrical. Sign-off reads setup some 16 ps better
than the flow and hold the same. The other checks were not run, and the
[files] entries of ``signoff/fas_sched.toml`` match the flow's file names.
