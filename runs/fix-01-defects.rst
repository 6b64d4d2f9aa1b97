fix-01: four defects at the ports of 2.2, and their tests
=========================================================

Release 2.2, and 1.0 alike, closed frames before their timeout, cut an
ERROR response short across a reset, starved slices at a plane booked to its
horizon, and passed flat timing whatever parasitics it read. Release 2.3
mends the three RTL faults as patches after the 2.2 ones (``eco/fix/``, in
the order version, ``ahb``, ``sharing``, ``timeout``) and the flat check in
its script. Each bench case below was run with the 2.3 bench on the 2.2 RTL,
where it fails, and on the 2.3 RTL, where it passes, under Verilator at
1.176 ns, default seed. The sign-off bench allows twelve runs, so the new
cases run inside three of them, each after a reset of the block.

Frames closed before their timeout
----------------------------------

The slice's timeout scan reads a context's ``last_end``, takes its idle time
a cycle later, compares it in the third cycle and closes the frame in the
fourth. At the close it spared only a context placed to in that same cycle
or still receiving. A 4-beat append, or a new frame in an evicted or
timed-out context, placed in the read cycle had ended by the close, so it
was closed on its earlier state and left about 22 cycles after its own
``eop``. A packet dropped on its second beat is killed in its placement
cycle, never sets ``receiving``, and so never restarted its frame's timeout.

Now the placement's ``touched`` vector cancels the close at each of the
three stages after the read, and a killed append loads ``last_end``. No flop
or compare is added and nothing enters the close path. The choices of the
oldest and the free context are registered a cycle before use and
placements are two cycles apart (a new assertion), so no other choice acts
on stale state. A second assertion holds that no close acts on a context
placed to in the three cycles before.

``test=timeout`` now goes on with the report's cases at all 16 scan
offsets: appends 6, 15, 17 and 18 cycles after an ``eop`` with the ``sop``
at the timeout's edge, at ``TIMEOUT`` 64 and 100; a new frame in the oldest
context at ``TIMEOUT`` 64, 80, 150 and 200, and with ``TIMEOUT`` written
from 250 to 40 around the ``sop``; packets dropped on their second beat 20,
63, 64 and 65 cycles after the ``eop``. Then 600 random legal packets a port
are judged by the interface specification's rule alone. On 2.2::

    late append, eops 6 apart, sop 63 after, timeout 64, round 1: port 2,
    destination 129: frame of 8 beats with its last eop in cycle 5298 sent its
    first beat in cycle 5324, 26 cycles later, before its timeout of 64 allows (82)

Run alone with a raised error limit, the edge cases gave 52 errors on 2.2
and the random traffic 20 frames closed early (ports 0 to 3: 18, 1, 0, 1),
and both none on 2.3 for seeds 1 to 5.

ERROR response cut short by a reset
-----------------------------------

``ahb_hreadyout`` followed ``ports_enable``, which falls in *F* + 4, so a
transfer refused in *F* + 3 had ``hresp`` high with ``hreadyout`` low in
*F* + 4 and *F* + 5, and the logic's reset then ended its data phase with
OKAY in *E* + 6. The slave now completes the ERROR: ``hreadyout`` is high in
*F* + 5 behind ``error_pending``, one OR term on two flop outputs, with no new
flop or output path. The other outcome, not beginning the ERROR, would have
needed a warning of the reset from the reset block through new ports. The
interface specification's Reset and Management slave sections state it.

``test=reset`` now goes on with refused reads and writes (address past the
map, byte and halfword sizes, misaligned) with their address phase in
*F* + 2, *F* + 3 and *F* + 4 and in *E* + 5 behind another slave's data
phase, and a legal read and write in *F* + 3, checked cycle by cycle by a
checker of the two-cycle ERROR on the slave's pins. On 2.2::

    cycle 4428: AHB-Lite: ERROR response cut short, hreadyout 0 and hresp 1 after its first cycle

A slice starved at a plane booked to its horizon
------------------------------------------------

A refused head came back three cycles after its grant, and
longest-waiting-first then served four backlogged slices on a fixed
four-cycle rotation. A plane booked to the horizon frees once in 2 ×
``beats`` cycles, always at the same point of that rotation, so one slice's
retry took every frame. The hold after 8 refusals held back only other
heads to the refused head's destination, which does nothing at the horizon,
and it always went to the lowest slice.

Now heads refused 8 times take the hold in turn, and while a head holds,
the planes that had credit for it but were booked to the horizon are kept
from other slices' choices. A holder gives the hold up after 128 cycles when
another head waits, so a head that no plane has credit for cannot keep it.
The keep is registered a cycle after the refusal, so only flops reach the
choice. The bound, 512 cycles from a head's first refusal, and its
derivation are in the interface specification (design review R36). A new
assertion holds a holder with a kept plane to a decision within 56 cycles.
In synthesis the scheduler grew by 32 flops and 265 cells (0.7% of its cell
area).

``test=starve`` now goes on with four cases: plane 3 alone offers 255 beats
ahead to destinations 0 to 15, ``TIMEOUT`` is 1023, and port *N* sends to
4\ *N* to 4\ *N* + 3 faster than the plane carries. Every slice must start a
frame at least once in any 581 cycles (6 to the first try, 512, and 63 to a
frame's start):

=================================================  ============  ==============
Case, frames started in 2,500 cycles by slice 0-3  2.2           2.3
=================================================  ============  ==============
16-beat packets at 0.919 beat a cycle              0 0 77 0      19 19 20 19
5, 8, 11 and 16 beats at 0.919                     0 0 0 78      22 22 21 21
16-beat packets at 0.25                            0 0 38 39     20 19 19 19
slice 0's head has no credit on any plane          0 0 77 0      0 11 11 55
=================================================  ============  ==============

On 2.2 the first case ends the run::

    cycle 5377: starve: slice 0 started no frame on plane 3 for 2500 cycles, over 581

The longest wait for a start on 2.3 was 145 cycles. With the keep taken
out, every case still starves; with the hold back on the lowest slice, slice
3 gets nothing; without the 128-cycle limit, the last case starves.

Flat timing that passed without parasitics
------------------------------------------

``scripts/check_clock.py`` read the slacks, insertion, unclocked sinks and
skew, but not the counts of SPEF warnings, drivers without parasitics and
unconstrained endpoints that every session writes, and the flat rule took an
empty top SPEF. On summaries with 40 top SPEF warnings, 5,000 on
``u_slice0``, 33,161 unannotated and 9,999 partially annotated drivers and
5,000 unconstrained endpoints it printed "26 passed, 0 failed". Now a
session stops before it starts on a missing or empty SPEF at any level, and
the check fails on any SPEF warning, a level read without its SPEF, a
missing or unparsed count, and any driver or endpoint that the release's
list (``scripts/flat_waivers/RELEASE.toml``) does not name with a reason.
An entry that matches nothing fails too. The clock and flat timing cases
show each bad input failing, the report's figures among them ("46 passed,
32 failed"). Release 2.2, built again and timed flat with the check in
force, read every SPEF without a warning and gave 66 passed, 0 failed, with
every slack, insertion, skew and window of flat-07. Its 3,331 unannotated
drivers have no load (unused spare outputs, unused adder outputs, the
version partner ties and the two ties that 2.2 left open), and its 44
unconstrained endpoints are the AHB inputs that drive no logic and the
reset synchronizer's first stage.

Not checked
-----------

The timeout's compare-stage cancel changes nothing at the ports that the
specification forbids, so only the assertion sees its loss. The random
timeout checker holds lower bounds only, and its excuse for an evicted
frame is loose. The sharing bound leaves out the hazard cycles of the
issue stage and assumes that other slices do not take the credit before the
head gets the hold. The lists of the older releases were measured afterwards
(flat-09).
