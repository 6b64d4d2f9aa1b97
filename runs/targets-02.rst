targets-02: design targets on the signed-off layouts
====================================================

``make targets`` ran on the final layouts of every level and on the reports
of the whole sign-off runs of signoff-01, and every item passed:

=========================  ==============  ==========================================  ========
Target                     Limit           Figure                                      Result
=========================  ==============  ==========================================  ========
hold buffer area           under 10%       slice 4.53%, scheduler 4.94%, top 5.46%     PASS
SLVT cells                 at most 35%     slice 1.64%, scheduler 3.66%, top 0%        PASS
channels                   at most 10 um   slices 3.00 and 3.04 um apart, 6.02 um to   PASS
                                           the scheduler
IR drop, levels added      at most 3%      slice + top 2.188% (VDD), 1.832% (VSS);     PASS
                                           scheduler + top 2.412% (VDD), 1.996% (VSS)
=========================  ==============  ==========================================  ========

Lines from ``build/targets/targets.txt``::

    fas_sched          hold buffer area          4.94%  under 10%      PASS  1583 cells, 136.4 of 2763.2 um2
    fas_top            hold buffer area          5.46%  under 10%      PASS  2401 cells, 218.6 of 4000.4 um2
    fas_top            channel u_slice1 east to u_sched    6.02 um  at most 10 um  PASS
    fas_sched+fas_top  IR drop VDD    0.468+1.943=2.412%  at most 3%     PASS

The insertion and flat skew targets are checked by ``make flat-clock`` on
flat-02 (424 ps and 65 ps at SS, 18 items passed), and the utilization at
the start by the floorplan check in CI (55.99% and 55.97%). Each check was
seen to fail on a bad input in targets-01 and flat-02. The worst IR sum
leaves 0.59 points of the 3%, most of it used by the top.
