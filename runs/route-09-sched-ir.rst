route-09: scheduler rebuilt for the booking fix and its IR drop
===============================================================

The scheduler was built again from synthesis after the booking fix (no
``RUN_PENALTY`` on a phase free before *u* + 12) and the simpler floor that
followed from it. Its first whole sign-off run then failed one check, the
static IR drop, against the partition's share of 0.5%::

    FAIL  ir  0 of 2 items passed
      fail drop/VDD: 1.0756 % (at most 0.5), 7.53 mV at u_seq.u_sram.u_macro (53.508, 67.152)
      fail drop/VSS: 1.031 % (at most 0.5), 7.22 mV at u_seq.u_sram.u_macro (53.508, 67.152)

The register files are 8.36 um wide, and their supply bars are on M4. At the
M5 strap pitch of 5.4 um each bar crosses one or two straps of its net, so a
2 mW macro reaches the M6 supply pins through few V4 and V5 cuts and short,
heavily loaded M5 segments. The slice's 16.7 um SRAMs cross three and passed
at 0.245%.

Three layouts were tried, each through routing and sign-off's IR check:

==========================================  ===========  ===========  ==================================
Grid                                        VDD drop     VSS drop     Worst point
==========================================  ===========  ===========  ==================================
M5 every 5.4 um (route-08 grid)             1.076%       1.031%       the sequence register file
M5 of the macros' own grid every 1.08 um    1.249%       1.146%       clock buffers in the channel
M5 every 2.7 um                             0.652%       0.652%       the sequence register file
M5 every 1.8 um                             0.468%       0.410%       the sequence register file
==========================================  ===========  ===========  ==================================

The macros' own straps removed the core straps around them, and the cells
in the 8 um channel between two register files then had one M5 strap left
to reach, so that grid was dropped. The scheduler now takes a core M5 pitch
of 1.8 um (``CORE_STRAP_PITCH`` in its settings). The slice keeps 5.4 um, and
its grid is unchanged.

Result on the final grid, extracted, at SS and FF:

=================================  ===================
Figure                             fas_sched
=================================  ===================
die, um                            82.134 x 82.350
cells (taps and fill out)          18,508
utilization                        65.1%
hold buffers                       1,583 (4.9%)
SLVT cells                         3.7%
WNS setup, SS / FF                 +0.024 / +0.144 ns
WNS hold, SS / FF                  +0.013 / +0.011 ns
insertion, SS                      132.8 to 159.2 ps
insertion, FF                      78.1 to 94.9 ps
global route, edges over 75%       8, each with free tracks
detailed route violations          0
equivalence, routed netlist        EQUIVALENT
=================================  ===================

The margin to the IR limit is small (0.03 points on VDD). The drop is read
with ideal supplies on the partition's M6 pins, as the check does for a
block, so the top's own drop comes on top of it (see fas_top-08).
