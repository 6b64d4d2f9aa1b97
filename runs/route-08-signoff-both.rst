route-08: port buffers on outputs, slew margin, sign-off on both
================================================================

Sign-off's slack and electrical checks ran on the slice of route-07 too.
Slack passed (setup +0.063 ns, hold +0.010 ns), electrical did not::

    fail slew/func/SS: 8 pins over; worst u_bank_even.g_entry[2].u_gate.u_icg/SE 0.3236 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1],
      scan_out[2], scan_out[3]

The scan outputs leave from the last flop of each chain, whose output also
feeds logic inside the slice, so the port's net reaches that logic without a
buffer. The scheduler's chains end on flops that drive nothing else, which
is why its check passed. Placement now buffers the outputs as well as the
inputs (``buffer_ports``), which added 360 output buffers to the slice and
149 to the scheduler.

The clock gates' SE pins hang on the scan enable's buffer tree, where a
BUFx3 drives 33 of them. The first fix, a slew margin of 10% for the
repair on the global routes, made it worse (33 pins over, the worst at
0.377 ns), because repair leaves the nets of a constant alone, and the SDC
holds ``scan_en`` at 0 in mode func. In mode shift those nets switch. The
repair on the global routes now runs with the case analysis on ``scan_en``
lifted, and sets it again after. It repaired 12 nets of the slice with 18
buffers and changed nothing in the scheduler. The margin was taken out.

Both partitions were built again from synthesis, on commit a76b172, and
both went through detailed routing with no violation.

=================================  ===================  ===================
Figure                             fas_sched            fas_slice
=================================  ===================  ===================
die, um                            82.188 x 82.350      185.598 x 90.180
cells (taps and fill out)          18,904               24,555
utilization                        65.4%                62.5%
hold buffers                       1,707 (5.4%)         2,551 (4.5%)
WNS setup, SS                      +0.038 ns            +0.075 ns
WNS setup, FF                      +0.143 ns            +0.158 ns
WNS hold, SS                       +0.015 ns            +0.018 ns
WNS hold, FF                       +0.012 ns            +0.009 ns
TNS setup and hold                 0                    0
insertion, SS                      134.7-159.5 ps       183.1-225.1 ps
skew, SS                           24.8 ps              42.0 ps
insertion, FF                      77.0-94.4 ps         119.5-150.2 ps
skew, FF                           17.4 ps              30.7 ps
tree, at its estimate              154.6-159.0 ps       220.2-229.1 ps
global route, edges over 75%       5                    116
detailed route violations          0                    0
=================================  ===================  ===================

Insertion and skew are read from the extracted layout without the
derates, from the clock port with the SDC's driving cell on it. The
slice's tree came out 27 ps faster than in route-07 on a placement that
differs only by the output buffers, which shows how much of its skew
rests on where the placer puts the gated registers.

The scheduler's worst setup path now runs from ``u_issue.stage4_descriptor``
into the booking logic (+37.7 ps), the slice's is a scan output (+75.4 ps).
The worst hold paths at FF are shift hops, +11.9 ps in the scheduler and
+8.9 ps in the slice.

Sign-off and hand-off
---------------------

``signoff run signoff/NAME.toml --only slack,electrical -j 4`` passed both
checks on both partitions (SIGNOFF PARTIAL, since the other checks were
left out)::

    fas_slice: PASS electrical 13 of 13, PASS slack 36 of 36, 254 s
      figures: period_ns=1.176 setup_slack_ns=0.081618 hold_slack_ns=0.007246
    fas_sched: PASS electrical 13 of 13, PASS slack 36 of 36, 156 s
      figures: period_ns=1.176 setup_slack_ns=0.049973 hold_slack_ns=0.012276

Sign-off reads setup 7 to 12 ps better than the flow, and hold up to 2 ps
worse (slice +7.2 ps against the flow's +8.9 ps at FF).

The routed netlists (``6_final.v``) were proven equivalent to the RTL
(``make -f tools/tools.mk equivalence-LEVEL EQ_STAGE=6_final``), and the CI
pieces, the flow checks, the equivalence at global placement and the
floorplan check, pass on both. The views for the top were written from
``6_final`` with the extracted SPEF, one corner a session
(``views-LEVEL VIEW_STAGE=6_final``). Their clock tree path over the range
of input slews is:

==========  =============  =============
Level       SS             FF
==========  =============  =============
fas_sched   138 to 168 ps  86 to 99 ps
fas_slice   212 to 232 ps  145 to 154 ps
==========  =============  =============

Open
----

The slice's tree misses its budget of 200 ps and 30 ps at SS, with
225 ps of insertion and 42 ps of skew. Some 20 ps of every insertion figure
in these records is the SDC's BUFx4 driving cell charging the wire from the
clock port to the root buffer. The slice's hold margin at FF is 8.9 ps
against the 10 ps that repair aimed for. Global routing leaves 116 gcell
edges in the slice above the derated capacity, all with free tracks. DRC
of the GDS, LVS, IR drop and the other sign-off checks were not run, and
all SRAM timing rests on typical-only views.
