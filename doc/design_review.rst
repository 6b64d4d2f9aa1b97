FAS design review
=================

The plan was reviewed before design work by working concrete cases through
it. Every fault below was shown with such a case, and the plan was then fixed
as stated. R17 and R18 came later, from the cycle model and occupancy chains
used for sizing in the specification, and were fixed in the RTL. R19 to R22
came from the routed and signed-off design, and R23 to R27 from the review of
the plane frame counters of release 1.1, an ECO on the routed top. N1 to N4
came from the review of the narrow outline of release 2.0 before its layout,
R28 from its floorplan study at global routing, and R29 onwards from a
reading of its floorplan as built, before the release. S1 to S5 came from the
review of the plan for release 2.1, which adds spare cells and version cells
to 2.0, and S6 onwards from a reading of its placed spares and version cells
as built. E1 to E4 came from the review of the plan for release 2.2, the bus
error flag and version 0x02 made in metal on the 2.1 top, and stand in a
part of their own below. R36 came from running release 2.2 with one plane
oversubscribed and was fixed in the RTL of release 2.3. R37 came from
running release 2.3 with a head refused for credit while other slices'
heads were refused at another plane's horizon, and was fixed in the RTL of
release 2.4. Figures marked as those of the first layouts come
from the 2.1 layouts of commit c7fea68, since superseded, which run
spare-01 keeps beside its own. The layouts of run spare-01 are those that
the record run of 2.1, signoff-08, signed off, and its spare and version
checks read them again.

Bench runs are named by their plusargs on the top-level testbench. The last
column names the test or run that covers each fault. Every bench run named
there was run at seed 1 and passes, with the RTL's assertions on.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The host port carried no packet length. A frame for one destination
       holds 12 beats when a packet for it starts. A 4-beat packet fits and a
       5-beat one does not, but the slice would learn the length only at the
       fifth beat, after writing beats 12 to 15.
     - high
     - ``len[3:0]`` (beats minus one) comes with ``sop`` on every host port.
       Packets whose ``eop`` disagrees with ``len``, or whose length is
       outside 4 to 16, are dropped and counted.
     - ``test=lengths`` (packets that just fit and just miss a frame),
       ``test=length_field`` (wrong ``len``)
   * - R2
     - Port 0 sends 5-beat packets to new destinations back to back. With one
       address for all four macros each packet needs three writes at one
       every two cycles, 6 cycles for 5 beats, which is 0.83 beat a cycle
       against 0.919. Reads lose the same half words.
     - high
     - Each macro pair is a half of one beat a word, with its own address and
       enables. A frame's starting half is chosen when it opens, and a write
       queue per half and read-ahead per phase absorb collisions.
     - ``test=workload`` and ``test=lengths``, which print the accepted rate
       of every port
   * - R3
     - 4-beat packets to destinations 0 to 31 fill 32 contexts, and the packet
       for destination 32 waits for the timeout of destination 0. At a
       timeout of 1,000 cycles the port carries about 13%. A timeout of 0
       closes a frame one cycle after it opens and splits its packet.
     - high
     - A packet for a new destination that finds every context in use closes
       the oldest open frame at once. The timer acts only between packets,
       and the timeout's range and reset value are specified.
     - ``test=contexts`` (more destinations than contexts at full rate),
       ``test=timeout`` (timeout 0 and maximum)
   * - R4
     - A clearing sweep of 128 cycles after reset drops 15 of 16 returns from
       a plane that sends its first limits every 8 cycles, and those pairs
       keep a limit of 0. With credit on planes 0 and 1 only, 22 debits in a
       row hold credit SRAM 0's write port, and a one-entry intake
       overflows.
     - high
     - A valid bit per SRAM word replaces the sweep. Each credit port gets a
       registered ready, low in reset and when its FIFO of 4 is full. A
       return that has waited 4 cycles takes its two planes out of the next
       choice.
     - ``test=credit_early`` (returns from the first cycle after reset),
       ``test=two_planes`` (credit on two planes, no return lost)
   * - R5
     - Slice 0 alone has 16-beat frames waiting. The eleventh decision takes
       plane 2 with a plane delay of 55, but both of the slice's phases are
       booked, so the start is 150, which does not fit in ``dec_start``. A
       plane free by its own delay can also be booked in a cycle in which the
       slice cannot send.
     - high
     - The delay of a plane counts until the plane and one of the slice's
       phases are free at the same parity, and the horizon of 64 cycles
       applies to that delay.
     - ``test=backlog16``, the bench's check that no plane has ``valid`` in
       two consecutive cycles, and the top RTL's assertion that no two slices
       send to one plane in a cycle
   * - R6
     - A pipeline flop added at layout on slice 3's decision path alone moves
       its beats onto its other phase, which is already booked, and next to
       another slice's beat on the same plane. A flop on the descriptor path
       and its ready overruns a skid buffer of two.
     - medium
     - The top has exactly one pipeline flop in each direction on every
       slice's descriptor and decision paths, fixed in the RTL. Latency is 7
       cycles, and skid buffers are sized from the real round trip.
     - the top RTL's latency assertions on all four slices (exactly 7 cycles
       from descriptor to decision uncontended, and at most 11 where no other
       descriptor shares its sequence word and no credit return is written to
       its credit word), and the scheduler's assertion that a head is decided
       within four cycles in which it requests. Every bench run exercises
       them.
   * - R7
     - Slices of "90 x 170" in a column of four gave 692 um, or 372 um read
       the other way, against a die 350 um tall. The 200 um between the
       slices and the scheduler held only wires, a plain channel far wider
       than 10 um.
     - high
     - Slices are 185.6 um wide and 90.2 um tall (run partitions-04), the
       southern two mirrored (MX). The die is 353.1 x 382.9 um (fas_top-06),
       and the scheduler sits 6 um east of the slice column at mid-height.
     - the floorplan check at placement in CI (outline, partition spacing,
       pin sides and tracks, macro orientation, scan chains), which passes on
       both placed partitions (partitions-04) and the placed top
       (fas_top-06), the channel check on the routed top (3.0 to 6.0 um,
       run targets-02), and the layout pictures of every routed level.
   * - R8
     - With one feed point per 50 um bump, the scheduler's 10 mW of SRAM plus
       its logic over 85 x 85 um (about 1.9 W/mm²) gives about 3.3% of drop at
       the top alone, against a top share of 2%.
     - high
     - The top is fed through via patches the size of a 16 um pad on a 50 um
       pitch, and the 3% is split as 2.5% at the top and 0.5% in each
       partition.
     - sign-off's IR check at each level and the script that adds the
       levels' drops per rail (runs route-09, fas_top-08 and targets-02)
   * - R9
     - A scripted trunk leaves gated branches unbalanced by up to 84 ps. A
       slice beat flop clocked 30 ps early, launching into a gated plane flop
       clocked 84 ps late, sees 114 ps of skew against 100 ps.
     - medium
     - The crossbar output flops are not gated. Clock gates are used only
       inside the partitions, and the trunk splits late so that most of the
       insertion is shared.
     - the flat timing and clock reports across both levels at SS, TT and
       FF (run flat-02: 65 ps of flat skew at SS, 44 ps at FF)
   * - R10
     - At one beat a cycle per port every plane and slice phase must be busy
       in every cycle, so a slot lost once never comes back and the
       sustained test has no slack.
     - medium
     - The workload offers 200G (0.919 beat a cycle) on each port. It prints
       the accepted host beats a cycle of all four ports (at least 3.67) and,
       in a window in which every slice has descriptors waiting, the
       decisions a cycle (1.0).
     - ``test=workload``, FIGURE lines ``host_beats_per_cycle`` (3.676) and
       ``decisions_per_cycle`` (1.000), both goals of the top
   * - R11
     - With ``CONTEXTS`` = 32 and a long timeout, open frames can take all 32
       slots. Every new packet then waits for a sent frame to free its slot,
       so the slice hangs, or runs at about a quarter of its rate.
     - high
     - Open frames are limited to ``min(CONTEXTS, SLOTS - SLOT_RESERVE)``,
       with a reserve first of 8 and now of 16 (R18). ``host_ready`` never
       falls for lack of a slot inside a packet.
     - ``test=contexts``, ``test=timeout`` (maximum timeout)
   * - R12
     - Odd-length packets appended to frames that start in the same half put
       most writes into that half, and its write queue overflows (beats
       lost). The two frames being sent can also want that half in the same
       read cycle, so a booked beat is missing.
     - high
     - The write queues lower ``host_ready`` when nearly full. The two
       phases read in alternate read cycles, each one beat from each half,
       and the scheduler keeps the two beats of every read pair in opposite
       halves (the run and pair rule of R17).
     - ``test=lengths`` (odd packets appended to open frames, and mixed
       lengths at 200G), and the RTL's assertions that the beats of a read
       pair lie in opposite halves and that no half is read twice in a
       cycle
   * - R13
     - A long frame waits for credit while short frames from other slices to
       the same destination keep taking it, so it can wait forever.
     - medium
     - After 8 refusals of one head, other slices' heads for its
       destination wait until it is decided, unless they have 8 refusals
       too (R37). Such heads take the hold in turn (R36).
     - ``test=starve``
   * - R14
     - The hazard check compared destinations, but the two-port SRAMs collide
       on whole words (sequence words hold 4 destinations, credit words 2).
       A credit return could also write a word in the cycle it was read.
     - high
     - The hazard is checked on words at the write edge. Returns are held off
       words being read and merge with debits to the same word. The SRAM
       models return X on a collision.
     - ``test=collisions``, and the Murphi models (``make model``)
   * - R15
     - A reset of the block alone cleared the consumed counts and sequence
       numbers, while the plane adapters kept their absolute limits and the
       egress kept its series. Credits and order then disagree at the two
       ends.
     - high
     - ``planeP_restart`` handshake. The adapters zero their counts and drop
       partial frames, and the egress restarts at sequence 0. Credit ready
       stays low until the restart ends.
     - ``test=reset``, with adapters that keep running through the reset
   * - R16
     - Port budgets had no clock reference, and the clock pin cannot serve,
       because the insertion behind it is not known to the neighbours.
     - medium
     - Budgets count from the mean clock arrival at the port registers. The
       integration notes publish that latency for each corner, with its
       tolerance, as a requirement on neighbouring clocks.
     - the flat timing and clock reports (runs flat-02, flat-03), from which
       the integration notes take the latency at each corner; each
       partition's latency window (run latency-01); the stand-alone hand-off
       constraints, whose port slacks equal sign-off's, and the check of the
       views in a wrapper (run handoff-01)
   * - R17
     - Back-to-back 5-beat packets to new destinations at 0.919 beat a cycle.
       To balance writes the slice gives consecutive frames alternate
       halves, and the two phases take alternate frames, so each phase sees
       one half only. The first booking rule of R12, which tied every start
       to its frame's half, then puts every start on that phase 2 cycles
       after the previous frame's end. A slice carries 10 beats in
       12 cycles, 0.833 beat a cycle, and 7-, 9- and 11-beat frames give
       0.875, 0.900 and 0.917. The sizing cycle model gives the same rates.
     - high
     - Starts are booked on the phase's parity, and each phase reads its
       beats in pairs that run across frames. The scheduler tracks each
       phase's run parity and last half. A frame that would join an odd run
       in the wrong half gets a floor 2 cycles later and ``RUN_PENALTY`` (8)
       on that phase, so it usually goes to the other phase. In the cycle
       model every port carries 0.919 beat a cycle with 5-beat, 7-beat and
       mixed lengths.
     - ``test=lengths``: port 0 alone takes back-to-back 5-beat packets at
       1.000 beat a cycle (the run fails below 0.919), and four ports at
       200G take 3.676 beats a cycle with 5-beat and with mixed lengths
   * - R18
     - Packets of 4 to 16 beats, each to a new destination, with
       ``CONTEXTS`` = 24 and a timeout long enough that 24 frames stay open.
       Booking delays reach the horizon and closed frames hold their slots
       for up to 108 cycles, so the reserve of 8 runs out. ``host_ready`` is
       low in 2% of cycles and each port carries 0.901 beat a cycle.
     - medium
     - ``SLOT_RESERVE`` is 16 and ``CONTEXTS`` 16, so ``OPEN_LIMIT`` is 16.
       With the run and pair rule the cycle model then keeps 0.919 beat a
       cycle for this case, against 0.904 with a reserve of 8.
     - ``test=contexts`` (4-beat packets, one destination more than the open
       frames, maximum timeout) and ``test=lengths`` (mixed lengths at the
       reset timeout), both at 3.676 beats a cycle. No bench run combines
       mixed lengths with the maximum timeout, so that case rests on the
       cycle model.
   * - R19
     - Routed and signed off, hold at FF had 2 ps on ``scan_in[3]`` into a
       slice's first scan flop, read flat, and 6.5 ps at the top's own
       pipeline flops, while nothing models crosstalk and the SRAM views are
       typical only. The flat reading counted the port budgets from a slice
       register 12 ps early, because the sign-off installation's reference
       procedure takes every register into its mean, and the slices' scan inputs assumed 30 ps from
       outside that a top port does not give.
     - medium
     - The specification's hold closure: 10 ps flat at SS and FF in both
       modes. Flat timing takes its port reference from the top's registers
       and fails otherwise; the partitions' scan inputs have a minimum of 0
       and their hold repair keeps 16 ps; a hold ECO on the routed top closes
       every end to 12 ps with sign-off's parasitics.
     - flat timing in both modes at SS and FF, and the ECO's report (runs
       flat-03, eco-01, signoff-02)
   * - R20
     - The routed slice's tree takes about 225 ps below its pin and spreads
       its sinks over 30 to 45 ps, over its first share of 200 and 30 ps.
     - low
     - Five changes to the tree's script did not fix it without costing hold.
       The partition share is now 240 and 45 ps and the margin 105 and
       25 ps. The flat limits of 595 and 100 ps are unchanged.
     - run route-10, and the flat clock check (runs flat-03, signoff-02)
   * - R21
     - Mutants that survive the bench at the scheduler and the top had only
       a reason from reading the RTL.
     - low
     - Each has a directed test or assertion, a proof, or a listed reason
       (below).
     - run mutants-01 and the mutant check of signoff-02
   * - R22
     - The Makefile's equivalence targets and one run record named the
       team's equivalence tool outside ``tools/``.
     - low
     - The targets are ``equivalence-LEVEL``, defined in ``tools/``, and the
       record speaks of the equivalence check.
     - the repository's own text
   * - R23
     - The 272 new flops need a clock. Hung on the slave's leaves, each leaf
       would carry 80 sinks in place of 42. Seven new leaf buffers on the
       branch net above the slave would take that net from 10 to 17 pins,
       and a first layout that did so made the new flops the latest sinks
       of the top (448 ps against 429 ps, nominal SS).
     - high
     - The new leaf buffers hang on a branch buffer of their own, a copy of
       the branch above the nearest leaf, so that each 1.0 clock net gains
       one pin at most. The eight pulse flops join the leaf of their
       plane's output flops.
     - run counters-01, and the flat clock check and the clock report of
       signoff-04 (flat-04)
   * - R24
     - Hold on the new paths: the pulses from the plane side, the counters'
       own loops, the new read mux into the read data flops and the new
       scan links are all flop to flop, some of them short. The extra clock
       pin also makes the clocks under that branch a few ps later, and the
       slave's address flops fell to 7.4 ps of hold at FF by the layout's
       extraction.
     - high
     - The ECO repairs the new nets to 12 ps on the placement's estimate,
       then every net, 1.0 nets included, to the 10 ps closure margin on
       the extracted wires, padding only the ends that miss it.
     - run counters-01, flat timing (flat-04) and sign-off (signoff-04)
   * - R25
     - Scan order: a new flop placed after the reset synchronizer's first
       stage would let that stage feed two flops, and the scan shift check
       holds every chain to the length that the layout reports.
     - medium
     - New flops go between two consecutive flops of a chain, never after
       the first stage. The ECO prints each chain's new length, 1,101 to
       1,108 flops in the top's segments, and the scan shift reads them.
     - the scan shift simulation of signoff-04
   * - R26
     - The new cells need room beside the slave, which is dense, in the
       crossbar column. Fill and decap are taken out for them, and a first
       placement at the slave's middle overflowed routing there (128% of
       what detailed routing can fill, about 10,000 violations in the
       router's first passes).
     - medium
     - The new registers and their cones go into a free box east of the
       slave at half density; only the new read mux stays beside the
       counters it reads. Fill and decap are laid again after routing, and
       the drop of both levels is checked again.
     - run counters-01, the drop check of sign-off and the design targets of
       signoff-04
   * - R27
     - The ECO removes the gates of the old read mux that the change leaves
       without a load. A first sweep also removed gates that the timeout and
       weight registers still read, which the frozen check showed as
       changed logic at 18 registers.
     - high
     - A gate is removed only when every load of it is gone, and the edits
       are simulated against the patched netlist at every register, on two
       sets of random patterns, before they are written.
     - run counters-01, the equivalence checks of signoff-04
   * - N1
     - Five register files do not fit one column of a 45 um scheduler. They
       are 8.36 um wide and 33.6 um tall (the sequence file 28 um), with
       their M4 pins on a long side, so one column needs 166.7 um against a
       core of about 150 um. Turned by 90 degrees, their pins move to a short
       edge and their M4 supply bars run beside the M5 straps, which then no
       longer feed them.
     - high
     - Two upright columns face one channel of 8 um: the credit files in
       two facing pairs, the sequence file above one pair, 24.7 um of the
       42.8 um core width and 97.4 um of its height. The M5 straps every
       1.8 um cross every file's supply bars.
     - run sched-narrow-01 (the floorplan check and the placement), and the
       ``ir`` check of ``fas_sched_narrow`` in signoff-06 (0.472%)
   * - N2
     - The scheduler's locked goal of 6,770 um2 and a 56% start cannot both
       hold at 45 um wide: 3,590 um2 of cells and macros need 6,410 um2 of
       core, a die of about 6,838 um2. An included limit cannot be loosened.
     - medium
     - The narrow scheduler is its own sign-off name, ``fas_sched_narrow``,
       whose limits equal the scheduler's but for the die-area goal of its
       own 56% outline, at most 6,850 um2. The die is 6,837.7 um2 at 55.93%.
     - the ``goals`` check of ``fas_sched_narrow`` and the start utilization
       of the design targets, signoff-06
   * - N3
     - The credit loop reads all four credit files and writes the debit back,
       so its wire spans them: about 80 um in 1.1 and 138 um in one column,
       at some 1.5 ps a um. The worst sign-off path is the booking path,
       17 to 38 ps in the 1.1 scheduler's routed runs.
     - medium
     - The two-column arrangement of N1 keeps the credit files within 68.3
       um. At placement the credit loop and the booking path are reported as
       groups of their own: +130.6 and +56.8 ps, against +96.9 and +58.7 ps
       for the 1.1 scheduler's placement of the same build.
     - run sched-narrow-01, and the ``timing`` check of ``fas_sched_narrow``
       in signoff-06
   * - N4
     - The clock pin sits on an M7 track under the channel between the
       slices and the scheduler, and the slices do not move. The floorplan
       check holds it to 0.45 to 0.60 of the south edge, which is 179 um on a
       298 um die, so the check fails.
     - low
     - The pin stays under the channel, at its middle. The narrow top's
       floorplan rules build on the top's and give the clock pin 0.60 to
       0.67 of the south edge, with the reason beside it. It lies at 0.66
       (x = 197.0 um, on the 297.9 um die).
     - the floorplan check of the narrow top in CI (``make test``), and the
       case ``floorplan/narrow-base-rules``, which holds the narrow top to
       the top's own rules and sees it fail
   * - R28
     - 219 of the 326 beat pins of ``u_slice1`` and as many of ``u_slice2``
       face the 152 um scheduler, which no top layer crosses from west to
       east. Their wires run along the 6 um channel to its ends before they
       turn east. At global routing of both planned outlines (316 and 298
       um) the channel ran out of vertical tracks at the scheduler's two
       ends: about 2,000 tracks left over, the tightest spot at 135%.
     - high
     - The channel is 9.7 um wide, the most that stays under 10 um once the
       scheduler is on its pin tracks, and the crossbar column gives the
       width back at 50 um. Global routing then leaves 22 tracks over, each
       edge with free tracks, and the facing wires detour 4.9 and 5.0 um on
       average, 34.5 um at worst.
     - run narrow-01, and the ``routing`` and ``drc`` checks of
       ``fas_top-narrow`` in signoff-06
   * - R29
     - The narrow top's pins kept their edges but not their places. Against
       the released 1.1 top, 2,049 of the 2,736 east pins had moved (426 by
       more than 5 um, ``plane4_sof`` from y = 225.42 to 194.32 um), 874
       pairs of east pins and 72 of the 117 south pins were out of order,
       and 1,010 pins had changed layer, because the pin placer was given
       only each group's span. No check compared the pins with 1.1.
     - high
     - The narrow top places every pin from a plan written from the released
       1.1 top (``scripts/pin_plan.py``): east and west pins on their 1.1
       layer and height, south pins on their 1.1 layer and in their 1.1
       order, spread east of the clock pin. The floorplan check holds every
       pin to the plan.
     - the floorplan check of the narrow top in CI, and the cases
       ``floorplan/pin-moved`` and ``floorplan/pin-order``
   * - R30
     - The flat clock skew of the first routed narrow top was 108 ps at SS,
       over the limit of 100 ps. The branch balance priced the trunk by the
       placement's estimate on M7, but the branches to the scheduler and to
       the register root east of it run round the 152 um scheduler on the
       layers below, 20 to 50 ps later than estimated, and the registers
       west of the scheduler were reached from that root round its south
       end.
     - high
     - The registers west of the scheduler's east edge get a root of their
       own, and the balance reads global routes of the trunk. Flat skew at
       SS fell to 104 ps with the second root alone and to 64 ps with both
       (runs narrow-02).
     - the flat clock check of flat-05
   * - R31
     - With the trunk balanced level, the top's registers, which the port
       budgets count from, came 10 to 18 ps before the partitions' flops at
       both corners, where the 1.1 top's came some 30 ps after them. Hold
       repair then put 8.8% of the top's cell area into hold buffers before
       the ECO, against 3.9% in the signed-off 1.1 top.
     - medium
     - The top's register groups are balanced one pad (18 ps at SS) later
       than the partitions. Hold buffers fell to 7.7% before the ECO, and
       the flat skew is 57 ps at SS (run narrow-02).
     - the design targets of signoff-06
   * - R32
     - The crossbar column is 50 um, where the plan allows 54 um only if
       global routing shows no overflow there. No width met that literally:
       the column kept 17 tracks over at 54 um and 20 at 50 um, each on an
       edge with free tracks, and 0.5% of the die stood above 100% at
       50 um. The study's record also placed the tightest spot at the east
       edge; it lies beside the scheduler's south-east corner.
     - medium
     - The departure from the plan is written down with its reason in the
       specification and in narrow-01, whose record is corrected. Detailed
       routing of both widths ended without a violation.
     - run narrow-01, and the ``routing`` and ``drc`` checks of
       ``fas_top-narrow`` in signoff-06
   * - R33
     - The grid filled the widened channel with straps of its own, and an M7
       ``VDD`` strap lay on the clock pin's track (x = 196.944 um), so the
       trunk ran beside its own pin, 0.08 um from two straps.
     - medium
     - Once the grid is built, the clock pin moves to the M7 track nearest
       the channel's middle that is two tracks clear of every M7 strap in
       the channel (x = 196.496 um, 0.66 of the south edge).
     - the floorplan log of the narrow top, and the ``clocks`` and
       ``routing`` checks of signoff-06
   * - R34
     - The narrow scheduler's pin script types in the top's geometry (die
       height, slice positions and the span of the slices' descriptor and
       decision pins) and assumes the scheduler centred on the die. Today
       the spans line up within 0.06 um (``u_slice1`` 141.23 to 155.53 um
       against the scheduler's 141.23 to 155.47 um), but a new slice
       abstract, margin or track shift would misalign them without a
       failing check.
     - low
     - Not fixed in 2.0. The numbers sit together, with their reason, at
       the top of the script; a change of the slice or of the top's margins
       must revisit them.
     - open, listed in the release notes
   * - R35
     - The documents lagged the build: rows that named a sign-off run not
       yet made, a 6 um channel and a 54 um column in the specification, and
       the version still 1.1.
     - low
     - The release's documents name only runs that exist and give the
       layout as built.
     - the release notes and the README of 2.0
   * - S1
     - Spare flops kept from repair stop the clock tree. The groups must
       survive repair, but the tree builder stops at a flop under
       ``dont_touch``, so spare flops kept like the gates would have stopped
       each level's clock tree stage.
     - high
     - ``dont_touch`` on the gates and ties only. The two flops of a group
       are fixed but free, with their clock and data pins on the group's
       tie net, off the tree and off the scan chains. Flat timing and the
       scan shift check count them apart.
     - each level's clock tree stage, and the spare check after routing,
       which counts the flops and holds every input to its group's tie net
       (run spare-01: 25 flops and 25 scan flops in the slice, 14 and 14 in
       the scheduler, 79 and 79 at the top)
   * - S2
     - Synthesis folds the version byte. ``ID[7:0]`` written as a constant
       goes into the read mux with the rest of ``ID``, as in the netlists
       of 2.0, so no cell holds it and a new version would need new base
       layers.
     - high
     - ``ID[7:0]`` comes from eight tie cells in the register slave
       (``u_ahb.u_version.gen_bit[b].gen_tie.u_cell``) under
       ``dont_touch``. Layout fixes each one and places a tie of the other
       polarity against it (``version_partner_b``). As built, synthesis
       keeps the cells by ``dont_touch`` on the cells alone, because with
       two or more kept nets it rebuilt logic across the whole top, the
       crossbar included (Tools, section Synthesis script). Layout keeps
       both the cells and their nets.
     - the version check in CI, which traces read-data bits 7 to 0 to their
       cells and is seen failing on the folded netlists of 2.0 (cases
       ``version/folded`` and ``version/folded-routed``). On the routed 2.1
       top it passes 16 of 16 checks (runs spare-01 and signoff-08).
   * - S3
     - The channel pipeline got no spares. A grid over the core does not
       follow the channels between blocks, and the channel between the
       slice column and the scheduler, which holds the top's descriptor and
       decision pipeline flops, got no group of its own.
     - high
     - A column of groups runs down every channel between two facing
       blocks, and the channel's track use is read at global routing. As
       built the column stands at 15 um, not 30 um, because every channel
       is under 15 um wide and a 60 um stretch at 30 um holds two groups,
       against the design case's four. In run spare-01 the channel beside
       the scheduler holds 10 groups.
     - the spare check's distance figure at the top (no cell over 20.83 um
       from a group, signoff-08) and the top's overflow at global routing
       (47 gcell edges over their adjusted capacity by one track each,
       every one with free tracks, against 60 in 2.0; 13 of them in the
       channel before repair and none after it, run spare-01)
   * - S4
     - Later hold fixes are not metal-only. The base's own hold ECO stage
       adds delay cells and lays fill again, which is right for building
       2.1, but a fix made that way after tape-out changes the base layers.
     - medium
     - Two hold delays (``HB1xp67``) in every group. The first metal-only
       release brings its own ECO stage, which only rewires spare cells,
       keeps fill and has a frozen table that keeps ``base_layers``.
     - the design case (every standard cell of every level lies in a
       60 x 60 um window of at least four groups, so eight hold delays,
       run spare-01), the spare-cell maps, and the sign-off of the first
       metal-only release
   * - S5
     - A spare flop on the nearest leaf may be gated. A flop that joins a
       clock gate's leaf without sharing its enable misses the cycles in
       which the gate is off. In the slice, 21 of the 44 spare flops of the
       first layouts had a gated sink nearer than any ungated one, and 24
       of 50 in run spare-01.
     - medium
     - The flop joins the nearest ungated leaf net, or the leaf of a clock
       gate whose enable it shares, and the metal-only ECO lists the added
       sink under ``except`` in its frozen table. As built, no spare flop
       of the slice is more than 18.94 um from an ungated sink
       (``spare_18_flop``, first layouts), or 18.93 um in run spare-01
       (``spare_21_flop``), which the procedure handles.
     - the procedure of the integration notes (section Metal-only changes
       on this base), and the equivalence check of the first metal-only
       release
   * - S6
     - Our own checks accepted the layout only as built, so a legitimate
       metal change failed them: a version bit moved to its partner, or a
       spare cell used.
     - medium
     - The version check takes each bit from its version cell or from its
       partner, at the value of ``--version``, with the other's output
       open. The spare check takes ``--used``, the spares that an ECO used,
       held to the hand-off map.
     - the cases ``version/flipped``, ``version/flipped-0x01``,
       ``version/both`` and ``version/both-def``, and ``spares/used``,
       ``spares/unlisted``, ``spares/not-spare``, ``spares/used-moved`` and
       ``spares/used-no-map``
   * - S7
     - 24 of the top's 120 spare flops, in the groups of the west strip and
       the slice column's margins, lay 177 to 192 um from the nearest clock
       sink of the top, and 14 more 25.5 to 53.6 um from it (first
       layouts). With the west strip's column at 15 um, 54 of the 158 in
       run spare-01 lie 188.1 to 197.5 um away and 18 more 26.2 to 51.4 um.
     - medium
     - Open. Those flops serve only with a new clock branch. The gates and
       hold delays of their groups serve hold fixes on the host inputs.
     - open, stated in the integration notes (section Metal-only changes
       on this base)
   * - S8
     - The west strip of the top (x < 6.48 um, 3,244 cells, of which 2,156
       hold buffers and 1,084 input buffers) held at most 3 groups in any
       60 x 60 um window, and 2 for 2,124 of its cells. Two groups stood
       41.2 um from their nearest neighbour, and the spare check did not
       fail on spacing (first layouts).
     - medium
     - Channels under 15 um, also those between a block and the core's
       edge, get a column at 15 um, and the spare check fails where a group
       is over 30 um from its nearest neighbour (``--max-spacing``). In run
       spare-01 the strip holds 27 groups, every one of its cells lies in a
       60 x 60 um window of at least four groups, and the largest spacing at
       the top is 29.43 um.
     - the spare check of every level, and the case ``spares/spacing``
   * - S9
     - Three redundant groups in the slice. A pair of SRAMs with a third
       between them was taken as a channel (first layouts).
     - low
     - No channel across a block: two blocks make a channel only with
       nothing between them. In run spare-01 the slice has 25 groups, 12 of
       them in the logic channels of its two SRAM pairs.
     - the slice's spare map (run spare-01)
   * - S10
     - The top's spare cells took 2.97% of its standard-cell area, against
       the plan's figure of about 2%, and four groups stood in the slice
       column's margins, where only three repeaters stand (first layouts).
       In run spare-01 the top carries 79 groups, 167.0 um² and 3.70%
       (signoff-08), 27 of the groups in the west strip.
     - low
     - Open. The groups follow the area over which the top's cells spread,
       not the cells' area, and the top has few cells for its die.
     - open
   * - S11
     - The spare hold delay (``HB1xp67``), flop (``DFFHQx4``) and scan flop
       are masters that the flow keeps from synthesis and repair
       (``DONT_USE_CELLS``). Every ``HB1xp67`` in the layouts is a spare
       (50, 28 and 158 at the slice, the scheduler and the top, run
       spare-01), and no route to an ``HB1xp67`` output has been tried.
     - low
     - The first metal-only release, 2.2, was made on the 2.1 top (run
       status-01). It routed 34 nets to 15 spare cells of two groups, among
       them the outputs of 14 gates and of the scan flop, each through a V1
       via on the cell's M1 pin, with no routing violation, antenna fault or
       wiring fault. Its new ends met hold without a delay, so the output of
       an ``HB1xp67`` is still unrouted.
     - run status-01; open for the hold delay
   * - S12
     - The crossbar's east column of groups (x about 280 to 284 um) lies
       under the top's tightest routing: 10 of the 13 overflow edges at
       global routing lay at x = 281.6 to 282.2 um (first layouts). In run
       spare-01, 19 of the 40 gcell edges that the final congestion report
       of global routing lists lie at x = 281.58 to 282.15 um.
     - low
     - Open.
     - open
   * - S13
     - The scheduler's groups stand among the cells of its credit loop
       and booking path, which sched-narrow-01 follows as path groups.
       In the first layouts the loop lost up to 43 ps extracted against
       2.0, and the booking path up to 9.7 ps (section Scheduler paths
       with spare groups, below).
     - low
     - The six groups down the logic west of the register files came from
       a channel rule that was too wide. Columns now go only into channels
       under 15 um, and run spare-01 has 14 groups in the scheduler, 6 of
       them in channels. The loop then has its 2.0 margin again, +84.3 ps
       extracted against +82.7 ps, but the booking path keeps 3.6 ps less,
       +24.4 ps against +28.0 ps, and is the worst setup path flat (+24.4
       ps at SS in flat-06, +28.0 ps in flat-05). The booking path's loss
       stays open.
     - the path groups of spare-01 and flat timing of flat-06; open
   * - S14
     - The integration notes had no section on the spare maps, the version
       cells and the clock rule for spare flops.
     - low
     - The integration notes have one (section Metal-only changes on this
       base).
     - the integration notes
   * - R36
     - Plane 3 alone has credit for destinations 0 to 15, 255 beats ahead,
       and port *N* sends 16-beat packets at 0.919 beat a cycle to 4\ *N* to
       4\ *N* + 3, with a timeout of 1023. The plane stays booked to the
       horizon and frees once every 32 cycles, always at the same point of
       the four-cycle rotation of longest-waiting-first, so one slice's
       retry takes every frame. The hold of R13 held only the refused
       head's destination, which does nothing at the horizon, and it went
       to the lowest waiting slice.
     - high
     - Heads refused 8 times take the hold in turn. The planes that had
       credit for the holder but were booked to the horizon are not
       eligible for other slices' frames while it holds, and a holder gives
       the hold up after 128 cycles when another head waits. A head that a
       plane keeps credit for is decided within 512 cycles of its first
       refusal, or of the decision of the last head of another slice for
       its destination that it waited for (R37; interface specification,
       scheduler).
     - ``test=starve``, which after its own case runs four sharing cases,
       each from a reset: the case above, 5-, 8-, 11- and 16-beat packets,
       0.25 beat a cycle, and slice 0's head with no credit anywhere, which
       must give the hold up; and the scheduler's assertion that a holder
       with a reserved plane is decided within 56 cycles
   * - R37
     - Plane *P* alone returns credit for destination *D*, 4 beats every 48
       cycles, and port 1 sends 4-beat packets to *D*. Ports 2 and 3 send
       16-beat packets to destinations that plane *Q* alone has credit
       for, so their heads keep being refused 8 times at *Q*'s horizon.
       Port 0's 16-beat frame to *D* takes the hold, gives it up after 128
       cycles to slice 2 or 3, and slice 1's frames then take the returns
       for *D*, so the frame never leaves. Since R36 the protection of a
       head's destination lasted only as long as its hold.
     - high
     - Every head with 8 refusals keeps other slices' heads for its
       destination waiting until it is decided, unless they have 8
       refusals too, whether or not it holds. A head refused for credit
       is decided within a bound set by the beats that its plane returns
       and how often, and a head kept waiting this way counts that bound
       and the bound of 512 cycles from the decision of the last head that
       it waited for (interface specification, scheduler).
     - ``test=starve``, which after the sharing cases runs the case above
       from a reset on two pairs of planes and expects each of port 0's
       frames to start within 391 cycles of its ``eop``, and slices 2 and
       3 to keep sharing *Q*; and the reference model's test of the same
       case

Metal-only ECO (release 2.2)
----------------------------

Release 2.2 adds ``STATUS.BUS_ERROR`` and moves the version byte to 0x02 by
rewiring spare cells of the 2.1 top, in metal and vias alone. E1 to E4 came
from the review of its plan, before the ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new input path can narrow the published clock tolerance.
       ``ahb_hwdata[0]`` reaches the flag through the clear gates, and a
       neighbour's early clock takes its time from the hold margin of the
       register that an input reaches. Closed only to the closure margin of
       10 ps, that path would cut the AHB inputs' early tolerance from 43 ps
       (flat-06) to about 12 ps.
     - high
     - The input path keeps at least 43 ps of hold at FF flat. The edit holds
       it to 48 ps on its estimate before routing, 5 ps more for the routed
       wires, and the final stage holds it there after routing. The flag is
       clocked from a leaf of the slave's data-phase
       registers, and the latency window runs in the 2.2 sign-off, where no
       interface's tolerance may fall below that of 2.1. As built,
       the flag is on the leaf of ``write_pending`` and ``ahb_hrdata[0]``,
       because ``error_pending`` is on another leaf 40 um away.
     - the edit's hold check on that path (56.6 ps against the 48 ps asked,
       54.6 ps after routing, run status-01), the latency window of the 2.2
       sign-off, and flat timing in run flat-07 (55.2 ps flat at FF, and
       the AHB early tolerance at 43 ps, as in 2.1)
   * - E2
     - The read term escapes the slave's synchronous reset. The D of
       ``ahb_hrdata[0]`` is ``rst_n & read_pending & read_value[0]``, and an
       AO22 that adds the flag's term after that gating would load 1 at a
       reset edge while a read of 0x0E0 waits with the flag set.
     - medium
     - ``rst_n`` goes into the AO22's select, the AND pair that carries the
       flag's read term, and the old D goes on both inputs of the other
       pair. The flag is set from ``error_pending``. The edited netlist is
       proved equal to the resynthesized 2.2 netlist before routing.
     - the equivalence proof of run status-01 and its fault case
       ``tests/cases/status_equivalence``, in which a copy without ``rst_n``
       in the select is left undecided and fails, sign-off's ``equiv`` on
       such a copy of the layout, which names ``u_ahb.ahb_hrdata[0]``
       (status-01), and ``equiv`` and ``rtl`` of ``fas_top-status``
       (signoff-10)
   * - E3
     - The flag was to be held inverted, for no gain. The inverted flop would
       reset to 1 where the RTL's ``bus_error`` resets to 0, and the
       equivalence check could no longer pair the two registers.
     - medium
     - The flop holds the true value of ``BUS_ERROR``. Its QN, the only
       output of the kit's scan flop, gives the complement that the NAND and
       NOR terms want.
     - the equivalence proof of run status-01
   * - E4
     - "The 2.1 top's routed database" named the wrong stage. ``6_final``
       comes before the top's hold ECO, so an ECO started there would drop
       the 72 cells that the hold ECO added (run spare-01), and its layout
       would not be the released top's.
     - low
     - ``build/fas_top_spare/7_eco`` is both the ECO's input and the start
       of the frozen check.
     - the frozen check of ``fas_top-status`` (placement and base layers
       unchanged, run status-01) and the XOR of the 2.1 and 2.2 streams,
       which finds every base layer unchanged

Review of the ECO as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reviewer who had no part in the ECO read its scripts, configuration,
patches and outputs, and the first version of run status-01, after the
first ECO was built. F1 to F8 are the faults found; the ECO and the record
were changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 2.2 sign-off cannot end better than open. The frozen table holds
       M1, and its check counts every VIA12 of the change as a change of M1,
       so the item fails, and the XOR that stands in for it ran only in the
       hand-off.
     - high
     - M1 stays under ``layers``, as the plan asks, and the item is pending
       with its reason. The stream XOR, which fails on a difference in any
       layer but V1 to M7, runs as a step of ``make signoff`` at 2.2.
     - the pending row, the sign-off step ``gds-layers-status``, and the
       ``gds_xor/held`` case
   * - F2
     - Hold margins were asserted only on the estimate before routing.
       Routing took up to 19 ps from a new end, and a layout under its
       margin would still have passed every stage.
     - medium
     - The final stage fails any new end under the margin that the edit
       asked of it, on the routed wires.
     - the final stage's ``ends_short`` line (0 in run status-01)
   * - F3
     - Figures in the first record had no file behind them or were wrong:
       the version and spare checks at 2.2 quoted from no output, the leaf's
       sink count, the time of the XOR, and an antenna result on a kit
       without antenna rules.
     - medium
     - The record quotes each figure with the file or target that made it,
       and says that antenna is not judged on this kit.
     - run status-01
   * - F4
     - The rules deck, LVS, ``equiv``, ``rtl``, gate-level simulation, power
       and IR drop had not run on the 2.2 layout.
     - medium
     - The full sign-off of ``fas_top-status``.
     - run signoff-10
   * - F5
     - The flag was clocked from leaf 32 but stitched between two registers
       of leaf 7, so its scan input crossed leaves and kept 18.2 ps of hold,
       the tightest new end.
     - low
     - The flag joins its chain ahead of the nearest chain register that
       its own leaf clocks (``u_ahb.ahb_hrdata[3]``): 40.3 ps. The routing
       session's lack of clock layers for the leaf was tried as well: the
       clock layers cost ``ahb_hrdata[0]``'s output 3.7 ps at SS, so the
       leaf keeps its 2.1 wires.
     - run status-01
   * - F6
     - Changed nets that kept all their loads, the clock leaf, the reset
       and scan enable branches and ``ahb_hwdata[0]`` among them, were
       routed anew whole, which moved their old loads' wires and cost
       ``ahb_hrdata[0]``'s output 2 ps at SS.
     - low
     - A net that only gained pins keeps its 2.1 wires and gets a branch,
       and the splice checks that their metal is still there: 13 of the 34
       nets.
     - run status-01, and the ``def_splice`` cases
   * - F7
     - The equivalence case of E2 fails for another reason: the proof finds
       no relation between the registers and gives no answer, so it does
       not show the difference.
     - low
     - Sign-off's ``equiv`` on a copy of the 2.2 layout with that fault
       names ``u_ahb.ahb_hrdata[0]``. Our own proof stays undecided on it,
       which still fails the proof; no bench run puts a reset edge in a
       read of ``STATUS`` with the flag set.
     - run status-01; open for our own proof
   * - F8
     - Names that the edit chooses by query were typed elsewhere: the scan
       shift case's flop and the frozen table's ``except``.
     - low
     - The case takes the flop from the edit's list of used spares. The
       configuration names the flop as sign-off needs a name, with a note
       that it follows the edit's report.
     - ``tests/cases/scan_shift``

Checked without a fault shown: the gate logic equals the RTL in every case,
reset and scan included (the hit decodes offset 0x38 exactly, set wins over
clear, the clear needs ``write_pending`` and ``ahb_hwdata[0]``, ``rst_n`` is
in both AO22 selects, and the read term adds only where 2.1 reads 0); the
source nets are the registers' QN, ``logic_rst_n`` at true polarity and
``ahb_hwdata[0]`` uninverted; the edited and routed netlists connect alike;
the DEF's header, vias, rules, regions, components, pins, special nets and
groups equal 2.1's; the 2.1 base equals the 2.1 release build byte for byte;
no tool name appears outside ``tools/``.

Scheduler paths with spare groups
---------------------------------

The scheduler's credit loop (the credit files' read clock to the debit's
write data) and its booking path (every end in ``u_book``) were reported as
path groups of their own, with the scripts of sched-narrow-01, at placement
with ideal clocks at SS and on the extracted layout. The slack of each
layout, in ps, is from run spare-01, which also keeps those of the first
layouts:

========================================================  ========  ==========  ========  ==========
Layout                                                    Loop,     Loop,       Booking,  Booking,
                                                          placed    extracted   placed    extracted
========================================================  ========  ==========  ========  ==========
2.0, ``fas_sched_narrow`` (sched-narrow-01)               +130.6    +82.7       +56.8     +28.0
2.1 first, 11 groups, 3 in the files' channel at 30 um    +118.0    +58.0       +54.6     +18.3
2.1 second, 18 groups, 6 of them west of the files        +116.5    +39.5       +56.9     +19.1
2.1 spare-01, 14 groups, 6 in the channel                 +149.6    +84.3       +61.6     +24.4
========================================================  ========  ==========  ========  ==========

In the second layout the six groups down the logic west of the files stood
among the loop's cells and cost it 43 ps extracted. Without them the loop
has the margin of 2.0 again, while the booking path keeps 3.6 ps less
(row S13).

Checks added for the mutant survivors
-------------------------------------

The bench also checks, from the interface specification's booking rule,
the start cycle of every frame in ``test=lengths`` (four directed cases
continue a run on a plane that another slice has just used), that no phase
costs ``RUN_PENALTY`` before it has carried a frame after a reset
(``test=reset``), that the protected 16-beat head of ``test=starve`` starts
within 300 cycles of its ``eop``, and that a port with one free slot takes
the next packet at once (``test=contexts``). These add coverage to R6, R12,
R13, R15 and R17. The booking check found one fault: the scheduler charged
``RUN_PENALTY`` on a phase that the frame could not continue (free before
*u* + 12), so such a frame started a few cycles later than the rule gives
(in ``test=lengths`` the 15-beat frame of port 2 for destination 176
started in cycle 1300 where the rule gives 1297). It was never unsafe. The
penalty is now charged only on a phase free at *u* + 12 or later, and the
check passes.

Mutants that survive
--------------------

The mutant check draws 30 mutants and 20 more in control logic at each
level. The slice's bench catches all of them. The scheduler's catches 27
of 30 and 20 of 20, and the top's 29 of 30 and 17 of 20 (run mutants-01).
The sign-off of 2.1 draws the same mutants and finds the same survivors
(signoff-08).
Scheduler 7 (the credit SRAM's write clock inverted), scheduler 109 (the
descriptor queue's ready limit) and top 102 (the first beat of a killed
packet written) are now caught, by the register files' clock
check, the queue burst of the ``timeout`` run and the dropped packets of
the ``lengths`` run. The survivors below change no output of the top under
legal input, for the reason given with each. These reasons come from
reading the RTL and from comparing every top output of every run with and
without the mutant. The equivalence checker gave no answer for the two
reset values within 15 minutes, and the check's own proof none within its
minute, so none of them is proved.

* Scheduler 4: the ``dec0`` slot, plane, sequence number and start loaded
  from slice 2's descriptor in c4, while ``dec0_valid`` stays low. The
  slice reads these fields only with the valid.
* Scheduler 10: the reset value of ``run_odd`` for slice 1, phase 1. A
  phase costs ``RUN_PENALTY`` only when it is free at *u* + 12 or later,
  which no phase is before its first booking after a reset, and that
  booking sets ``run_odd`` from the frame alone.
* Scheduler 11 and top 109: queue 2's ready and queue 1's arrival register
  not cleared by reset. The top's pipeline flops keep the slice's ready low
  through the reset, and the scheduler's descriptor valid too, apart from
  one transfer in the first reset cycle, which the second clears. The
  slice sees ready one cycle early, in cycle 1, when it has no closed
  frame to send.
* Top 29: the reset value of slice 2's ``spill_candidate`` for phase 1. It
  is loaded again at the first phase 1 read after reset, in cycle 3, which
  has no pair to record.
* Top 99: both beats of a packet killed at its placement written. They
  land on buffer words that a later frame writes again before any read,
  and they leave the half after the last beat as it was.
* Top 106: the descriptor ring's second entry written every cycle. It
  holds a waiting frame only when 31 of the slice's 32 frames wait in the
  ring, and the scheduler's ready to the slice is low only while it holds
  three or more of them.
