# Mevagissey-FAS

The frame aggregator and plane sprayer (FAS) of a fabric ingress chip, in
ASAP7 at 850 MHz. It takes four 200G host ports of 256-bit beats, packs
their packets into frames of 4 to 16 beats per destination, and sprays the
frames over eight 100G fabric planes with a sequence number per
destination, so the egress can restore order. It is built as a two-level
hierarchy: four copies of the slice partition (`fas_slice`), one scheduler
partition (`fas_sched`) and a top (`fas_top`) with the crossbar, the credit
intake and an AHB-Lite register slave. The version is in `VERSION`.

![Routed top of release 2.4 with its clock trunk and the trees of its own registers: four slices in a column at the west edge, the tall scheduler beside them, the crossbar column at the east edge](runs/fas_top.png)

The routed top of release 2.4 (run credit-02), 297.9 x 382.9 um, with its
clock trunk and trees drawn. `runs/LEVEL-placement.png` colours every
level's cells by unit, and `runs/LEVEL-clock.png` draws its clock tree.

**Status: release 2.4 is commit 99d94b8, signed off at every level: its
release run from a clean clone (signoff-15) gave SIGNOFF PASS at
`fas_slice-fix`, `fas_sched-credit` and `fas_top-credit`, with every one of
our own scripts passing, and every figure and layout of the record run
signoff-14.** Its RTL, layouts and figures are those of 99d94b8; its
documents are those of the latest commit, whose interface specification
states the bounds for a head kept waiting behind another slice's head for
its destination. Release 2.4 is
release 2.3 with one defect of the scheduler mended: a head refused for
credit lost the protection of its destination when it gave up the refusal
hold, so while other slices' heads kept being refused at a plane's horizon,
another slice's short frames took every credit return and a 16-beat frame
was never sent. Now every head refused 8 times keeps other slices' heads
for its destination waiting until it is decided, and the interface
specification gives its bound in terms of the returns of its plane. The
mend is a patch after the 2.3 ones (`eco/credit/`), with bench cases that
fail on the 2.3 RTL (run credit-01), and `ID` reads 0x46415304. The
scheduler and the top were laid out again with the 2.3 flow, the scheduler
one row taller in the same width, and the slice is 2.3's layout byte for
byte (run credit-02).

Release 2.3 is commit fbebe92 (release run signoff-13), signed off at every
level. Release 2.2 is commit 0cba461 (run signoff-11). It is not signed off
at the top, whose one failing item is a fault of the sign-off command's
frozen check: the check counts each new V1 via on a cell's M1 pin as a
change of M1, though the stream XOR finds M1 unchanged, so no metal-only
change that uses a spare's output can pass it on this kit. It stands in
`signoff/pending` as a fault of the command (`tool:`), with the XOR as a
step of `make signoff` in its place. Release 2.1 is commit d02235b (run
signoff-09), 2.0 is 0dd275b (run signoff-07), 1.1 is bea8757 and 1.0 is
f51cfa0. Each release is built and checked at its own commit by `make
signoff`, and 2.2 to 1.0 were signed off again there (run rebuild-03). The
tree keeps the older releases' patches, levels and the metal-only ECO
scripts of 1.1 and 2.2, outside the default build: `RELEASE=2.3`, `2.2`,
`2.1`, `2.0`, `1.1` and `1.0` select them, but they were not built again
after the 2.4 changes, which leave their settings as they were. No release
is tagged: the release notes name each by its commit. `doc/release_notes.rst`
has what each release holds, a table of 2.4 against 2.3, and the known
weaknesses.

## Targets

Figures come from the record run of release 2.4 (signoff-14, on the
layouts of credit-02, with the flat timing of flat-10), unless another run
is named. Where 2.4 differs from 2.3, the 2.3 figure follows in brackets
(signoff-12, flat-08). The slice is 2.3's layout, so its figures are
2.3's. Shares of cell area count the spare cells in the area unless the row
says otherwise. Records are in `runs/`, bench runs by their `+test=` name.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host beats a cycle, four ports at 0.919 (4-beat packets) | at least 3.67 | 3.676 | bench `test=workload`, signoff-14 |
| Decisions a cycle, every slice backlogged | at least 1.0 | 1.000 | bench `test=workload`, signoff-14 |
| Odd and mixed packet lengths, four ports | 3.676 offered | 3.676 | bench `test=lengths` |
| Descriptor to decision, uncontended | at most 11 cycles | 7 (asserted in the top's RTL) | every bench run |
| A frame closes only when more than `TIMEOUT` cycles have passed since its last packet's `eop` (interface specification) | every case | every case at all 16 scan offsets and 2,400 random packets | bench `test=timeout`, fix-01 |
| A transfer refused in cycle *F* + 3 of a reset gets its two-cycle ERROR | every kind of refused transfer | every case, near *F* and *E* | bench `test=reset`, fix-01 |
| A head that one plane keeps credit for is decided within 512 cycles of its first refusal, or of the decision of the last head of another slice for its destination that it waited for | every slice starts a frame within 581 cycles | longest 145 cycles, four cases | bench `test=starve`, credit-01 |
| A head refused for credit is decided within the bound that its plane's returns give (interface specification) | a 16-beat frame, 4 beats every 48 cycles, starts within 391 cycles of its `eop` | 236 cycles, two pairs of planes (2.3: never started) | bench `test=starve`, credit-01 |
| Flat timing reads every parasitic and constraint | no SPEF warning, every unannotated driver and unconstrained endpoint listed with its reason | 0 warnings, 3,417 drivers and 44 endpoints, all listed (3,408 and 44) | flat-10 |
| `STATUS.BUS_ERROR` as in 2.2 | as the interface specification | every case | bench `test=registers` and `reset`, signoff-14 |
| `ID` | 0x46415304, the low byte from the version cells | 0x46415304, every bit from its own cell (16 of 16 checks) | the version check, signoff-14 |
| Die of the narrow outline | at most 121,100 um² (plan), 114,041 (goal) | 114,040 um², 297.864 x 382.860 um, as in 2.0 | signoff-14 |
| Scheduler die | at most 6,850 um² (goal) | 6,849.9 um², 44.982 x 152.280 um (6,837.7) | signoff-14 |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 | slice +0.041, scheduler +0.034, top +0.066 ns (sign-off); flat +0.014 ns (+0.033, +0.097; flat +0.022) | signoff-14, flat-10 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | slice +0.001, scheduler +0.014, top +0.017 ns (sign-off, FF) (top +0.013) | signoff-14 |
| Hold closure margin, flat, SS and FF, both modes | at least 10 ps (specification) | +14 ps at FF, +40 ps at SS (+12, +21) | flat-10 |
| Clock insertion, top pin to any flop or SRAM pin | at most 595 ps | 399 to 459 ps at SS, 252 to 293 ps at FF, flat (385 to 451, 242 to 284) | flat-10 |
| Skew, flat across both levels | at most 100 ps | 60 ps at SS, 48 ps at TT, 41 ps at FF (65, 49, 42) | flat-10 |
| Neighbour clock tolerance at the ports, from the mean arrival | published | 18 ps early, 25 ps late (11 and 29) | flat-10 |
| Hold buffers at each level | under 10% of cell area | slice 5.68%, scheduler 4.92%, top 7.46% (5.71%, 6.83%) | signoff-14 |
| Hold buffers, unused spares left out of the area | under 10% | slice 5.75%, scheduler 4.97%, top 7.76% (5.77%, 7.11%) | signoff-14 |
| SLVT cells at each level | at most 35% | slice 2.17%, scheduler 5.36%, top 0% (5.06%) | signoff-14 |
| SLVT cells, unused spares left out of the count | at most 35% | slice 2.21%, scheduler 5.44%, top 0% (5.13%) | signoff-14 |
| Spare groups | a grid of at most 30 um | slice 26, scheduler 15, top 79 (14) | the spare check, signoff-14 |
| Every standard cell to the nearest group, spare flop and spare hold delay | at most 25 um | slice 19.63, 19.23 and 20.00 um, scheduler 16.49, 15.79 and 16.91 um, top 20.54, 20.22 and 20.56 um | the spare check, signoff-14 |
| Every group to its nearest neighbour | at most 30 um | slice 26.19 um, scheduler 21.38 um, top 29.43 um | the spare check, signoff-14 |
| Channels between partitions | at most 10 um | 3.00 to 9.71 um | signoff-14 |
| Partition utilization at the start | 56% | slice 56.00%, scheduler 56.45% in the 2.0 width, one row taller (56.30%) | credit-02 |
| Static IR drop per rail, two levels added | at most 3% | worst 2.415% (scheduler 0.461% and top 1.954% on VDD) (2.413%) | signoff-14 |
| Static IR drop, each level's share | 0.5% partition, 2.5% top | slice 0.247% on VDD, scheduler 0.481% on VSS, top 1.954% on VDD (scheduler 0.472%) | signoff-14 |
| Top pins against release 1.1 | every pin on its 1.1 edge, layer and order; east and west pins at their 1.1 heights | all 3,941 | the floorplan check on the placed 2.4 top, signoff-14 |
| Routed DRC (the router's checker and the kit's deck) | no violation | 0 at every level | signoff-14 |
| Line and branch coverage of the bench | at least 90% | 100% and 100% at every level, with listed exclusions | signoff-14 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29 and 19, scheduler 27 and 20, top 28 and 17 (top 29) | signoff-14 |
| Scan chains flushed, routed netlists | every chain | 4 per level, the top's 9,429 to 9,435 flops long through all five partitions | signoff-14 |
| Control outputs known after reset, four-state | every level | pass, the top's from cycle 7 | signoff-14 |
| Cells | about 113,000 | 112,514 from synthesis in 1.0, buffers and ties aside; 2.4 synthesizes to 19,991 a slice, 15,936 in the scheduler and 18,101 at the top; 157,726 routed, 3,564 of them unused spares | signoff-14 |

## Closed and open

Closed in 2.4: every head refused 8 times keeps other slices' heads for its
destination waiting until it is decided, whether or not it holds, as a
patch after the 2.3 ones (`eco/credit/`), with two cases of the report's
input inside `test=starve` that fail on the 2.3 RTL, and the reference
model's test of the same case (credit-01); the bound for a head refused for
credit in the interface specification, and design review R37; the 2.4
levels `fas_sched_credit` and `fas_top_credit` laid out with the 2.3 flow,
the scheduler one row taller so that it starts within the floorplan rules'
half point and under its die goal, the trunk's split net on M6 as well as
M7 where the router had put its turns on M2, and 2.3's slice rebuilt byte
for byte (credit-02), with their sign-off configurations and the
stand-alone constraints of the new top (handoff-08); the record run, PASS
at every level with every own step (signoff-14), and the release run
from a clean clone with the same figures and layouts (signoff-15); the early neighbour clock
tolerance back at 18 ps (flat-10); the specification, interface
specification, integration notes, clock distribution report, design review
and release notes at 2.4.

Closed in 2.3 and kept: the slice's timeout scan cancelled at each stage by a
placement to the context, and a killed append restarting its frame's
timeout; the slave's ERROR response completed in *F* + 5; the refusal hold
taken in turn, with the planes booked to the horizon kept for the holder
and the hold given up after 128 cycles, and the bound of 512 cycles in the
interface specification and design review R36; each as a patch in
`eco/fix/` with its bench cases inside the twelve runs, failing on the 2.2
RTL (fix-01); the flat clock check failing on SPEF warnings, on a level
timed without its SPEF, and on drivers without parasitics and unconstrained
endpoints missing from the release's list, seen failing on the report's
input in `tests/cases/clock` and `flat_timing` (fix-01, flat-08); the 2.3
levels `fas_slice_fix`, `fas_sched_fix` and `fas_top_fix` laid out with the
2.1 flow, the scheduler in the 2.0 outline (fix-02), with their sign-off
configurations and the stand-alone constraints of the new top
(handoff-07); the interface specification's words on `BACKLOG`, on the
order of frames of one port and destination, on the credit that some plane
must offer, on an address phase in *E* + 5 and on the slave in *F* + 4;
every folder of `tests/cases/` run together at 2.2, 17 passed (cases-03);
the specification, interface specification, integration notes, design
review and release notes at 2.3.

Closed in 2.2 and kept: `STATUS.BUS_ERROR` and `ID` 0x46415302 as patches on the 2.1
sources (`eco/status/`), with bench checks in the registers and reset runs,
the reference model per release, the interface specification's register
map and the specification's bus error flag; a metal-only ECO stage on the
2.1 top (`flow/fas_top_status/`) that takes the spare groups nearest the
slave's data-phase registers by query, wires the flag, its read term, its
clock, its scan stitch and the version bits, proves the edited netlist
equal to the resynthesized 2.2 netlist before routing, routes the changed
nets alone with every other net held as special wiring, keeps the 2.1 wires
of nets that only gained pins, and splices them into the patched DEF; the
`fas_top-status` sign-off configuration with its frozen table against the
2.1 top; our own checks counting a used spare cell (scan shift, floorplan,
spare map, flat timing, design targets), the scan chain table and the GDS
XOR for the hand-off, each seen failing on its bad inputs in
`tests/cases/`; the latency window counting the ports' tolerance from the
mean clock arrival (flat-07); the design review rows E1 to E4 and F1 to F8;
the integration notes' section on the 2.2 change; the specification,
interface specification, integration notes, clock distribution report,
design review and release notes at 2.2.

Closed in 2.1 and kept: spare groups of 18 RVT cells at every level, placed by the
layout flow after global placement in the partitions and after the
placement's repair at the top, first as columns at 15 um down every channel
under 15 um wide, then on a grid of 30 um tiles and wherever a cell was
still over 23 um from a group, with every input on the group's own tie-low
net; the eight version cells of `ID[7:0]` in the register slave, kept by
synthesis and layout, each with a tie of the other polarity beside it; the
levels `fas_slice_spare`, `fas_sched_spare` and `fas_top_spare` with their
own sign-off configurations; the spare and version checks, in CI on the
placed levels and in `make signoff` on the routed ones, each seen failing on
its bad inputs in `tests/cases/` and accepting a legitimate metal change;
flat timing, the scan shift check and the floorplan check counting the spare
flops apart, and the design targets read with and without spares; a buffer
behind a non-buffer driver of a net over its limit at the top's global
routing, whose absence set off the full electrical repair in the first 2.1
top (spare-01); a clock trunk whose balance corrects the placement's
estimate once by the global routes, where reading the routes after every
round had left two slices 24 ps late (spare-01); stand-alone constraints
written from the 2.1 top (handoff-05) and the hand-off maps of spare and
version cells with their check; the design review rows S1 to S14, of which
S1 to S6, S8, S9 and S14 are closed; the integration notes' section on
metal-only changes; the specification, integration notes, clock
distribution report, design review and release notes at 2.1.

Closed in 2.0 and kept: the narrow scheduler `fas_sched_narrow` and the
narrow top with every pin held to its 1.1 place by the floorplan check, the
clock pin on a free M7 track under the channel, the clock trunk with two
register roots, and the hold ECO; the IR drop of both levels added, with the
bundle currents summed; flat closure margins in the flat clock check; the
design review rows N1 to N4 and R28 to R35. Closed in 1.1 and 1.0 and kept:
the frozen RTL and its patches, the twelve-run self-checking bench with full
line and branch coverage and the counters' unit benches; constraints by
level and mode; every level through synthesis, scan, floorplan, power grid,
placement, clock tree, routing, fill and GDS; the top's scripted clock
trunk; each partition's latency window; our own checks, each seen failing
on its bad input in `tests/cases/`.

Open and weak, each with its figure in `runs/`:

- A new mutant of the top's draw survives in 2.4: bit 0 of the hold's
  destination inverted when the hold is taken. With the new guard the
  hold's keep of its destination decides nothing, since two heads for one
  destination can never both have 8 refusals, and a bench case that tried
  to make them (heads closing 0 to 3 cycles apart) gave the same starts on
  the RTL and on the mutant; the keep is logic that no input needs
  (signoff-14).
- The credit bound is judged by the bench for one case, with one other
  slice's 4-beat frames, and, like the sharing bound, leaves out the issue
  stage's hazard cycles (credit-01). Both bounds, counted for a head kept
  waiting behind another slice's head from the decision of the last head
  that it waited for, are derived in the interface specification and
  checked by no test from that point. The bench's limit of 391 cycles
  counts 42 cycles of tries from slice 0's first try, as if slice 1's
  heads never kept it waiting; where they do, the specification's bound
  counts from their decision and can be later than the bench's limit.
- Flat setup at SS is +14 ps, on the scheduler's booking path, which its
  own sign-off reads at +34 ps: the least that any 2.x release keeps flat
  (flat-10; +22 ps in 2.3). The scheduler's IR drop is 0.481% of its 0.5%
  share (signoff-14).
- The slice's own hold at FF is +1.4 ps in sign-off, on `scan_in[0]` into
  its first scan flop (signoff-12, the same layout in signoff-14).
- A mutant of the slice survives at the timeout scan's compare-stage cancel
  (`(idle_vector & touched) == '0` stuck at 1, survivors 23 and 108). The
  close that it lets through is one that the specification also allows, so
  no port shows it; the RTL assertion `no_close_after_placement` catches it
  in `test=timeout` (seen by hand on a mutated copy), but sign-off's
  mutants run without the assertions (signoff-12).
- Four more mutants of the top's draw survive without a better test, all
  in modules that 2.3 and 2.4 do not change: the reset value of the slice
  egress's `spill_candidate`, the ingress's `target_valid` term and the
  descriptor ring's `closes == 2` stuck at 1, and a scheduler queue's reset
  stuck at 0 (28 of 30 and 17 of 20 caught in signoff-14, 29 and 17 in
  signoff-12). The scheduler's own draw keeps its three survivors of 2.3.
- The random timeout checker holds lower bounds only, with a loose excuse
  for evicted frames, and the sharing bound leaves out the issue stage's
  hazard cycles and assumes that no other slice takes the kept credit
  before the head holds (fix-01).
- Release 2.2 is not signed off at the top: `fas_top-status` is SIGNOFF
  FAIL in the release run (signoff-11) and SIGNOFF OPEN in the record run
  (signoff-10), on `frozen`'s M1 item alone. The check counts each new or
  removed V1 via on a cell's M1 pin as a change of M1 (32 of the 34 changed
  nets), though each via's M1 landing lies inside its pin and the stream XOR
  finds M1 unchanged (status-01, signoff-10, signoff-11). The row in
  `signoff/pending` is a `tool:` row, and `make signoff` runs the XOR in its
  place (design review F1). The key stays in the configuration. The item
  was tried again with the command's version 1.6d, in signoff-11 and on a
  fresh build of ff2e8e0 (`--only frozen`, rebuild-03), with the same 32
  changes, and once more during 2.4 on the 2.2 build of cases-03, again
  with the same 32 (signoff-14).
- The published late tolerance of 2.1 (45 ps, flat-06) counted a clock-path
  credit that no neighbour shares; measured from the mean arrival, 2.1 and
  2.2 both give 18 ps early and 28 ps late, set by the plane outputs
  (`plane0_header[7]` at FF, flat-07). The chip's budget for a late
  neighbour clock is 17 ps smaller than 2.1's notes said.
- The equivalence proof of the ECO leaves the fault of design review E2 (the
  read term without `rst_n` in its select) undecided rather than proven
  different; sign-off's `equiv` names it (status-01, F7), and no bench run
  puts a reset edge into a read of `STATUS` with the flag set.
- The bench cannot see the flag's set edge to the cycle: the earliest read
  after an ERROR waits in the third cycle, so a flag set one edge late would
  pass. The clear edge is checked to the cycle.
- The top's sign-off draws its mutants in the slave and the top's own
  module only; the crossbar, credit intake, pipeline and reset block, as in
  2.1, drew theirs in signoff-08. Two mutants survive at the top: a counter
  bit that only a 2^21-packet run would reach, and `ahb_hreadyout`'s reset,
  which `ports_enable` makes equivalent.
- No hold delay was needed, so no spare `HB1xp67` output has been routed
  (design review S11). The flag's clock leaf is that of `write_pending`;
  `error_pending`'s is 40 um away (status-01).
- `ahb_hrdata[0]`'s output path keeps about 2 ps less at SS than in 2.1 on
  the flow's extraction, from the flag's load on its clock leaf
  (status-01); the worst setup slack of the top moved by 0.006 ps.
- The scheduler's booking path keeps 3.6 ps less than in 2.0 (+24.4 ps
  extracted against +28.0, spare-01), the cost of its 14 groups among the
  scheduler's cells. It is the worst setup path flat, +24.4 ps at SS
  (flat-07; +28.0 in flat-05). Design review S13.
- The top's registers stand 29 to 34 ps after the slices at SS, against the
  18 ps that the trunk's register lead asks for (spare-01), and the flat
  skew at SS is 64 ps (58 in 2.0), those registers being the latest sinks
  (flat-07).
- The hold ECO of 2.1 added 72 cells (56 in 2.0), almost all on the credit
  intake's registers (spare-01); the top holds 7.80% of its cell area in
  hold buffers, 8.10% without the unused spares (signoff-10).
- 54 of the top's 158 spare flops, in the west strip, lie 188.1 to 197.5 um
  from the nearest register of the top, and 18 more 26.2 to 51.4 um, so
  they serve only with a new clock branch (spare-01, design review S7).
- The top's spares take 3.70% of its standard-cell area against the plan's
  2% or so (S10), and the crossbar's east column of groups lies under the
  top's tightest routing (S12).
- The crossbar column is 50 um, where the plan allowed 54 um only with no
  overflow at global routing (narrow-01, design review R32), and the narrow
  scheduler's pin script types in the top's geometry (R34).
- The SRAM paths rest on the kit's typical-only views with a 10% derate, so
  every timing figure through an SRAM is an estimate, and the SRAMs' power
  is the specification's estimate.
- Crosstalk is not analysed; the closure margin of 10 ps is kept for it.
- The slice's tree is over its first share (38 ps of skew below its pin at
  SS against 30; the specification gives it 45 ps, route-10), and the
  scheduler's IR drop is 0.472% of its 0.5% share (signoff-10).
- Seven mutants survive at the scheduler and the 2.1 top, listed in the
  design review (mutants-01, signoff-08), and the counters wrap only in the
  unit bench, by a preload of the counter.
- The IR figures take every M9 bundle as an ideal supply standing for the
  bumps.
- `duplicates` pairs the narrow scheduler's macro and pin scripts with the
  1.1 scheduler's (15 and 7 lines), kept apart so that the 1.1 inputs stay
  as released, and the 2.2 final stage's reading of both corners with the
  top's own (9 lines of `flow/fas_top/corners.tcl`), kept apart so that the
  2.1 top's stages keep their inputs; the 2.2 rules in `tools/status.mk`
  repeat the shape of the 1.1 ECO's GDS and view rules, besides the pairs
  listed for 1.1. At 2.3 it adds two: the Makefile's 2.3 block of level
  names repeats the shape of the 2.1 and 2.2 blocks (10 lines), and the
  flat clock check opens a session's summary in the same 7 lines for the
  clock and for the parasitics. At 2.4 the Makefile's 2.4 block repeats
  that shape again (9 lines), and the 2.4 top's settings repeat the shape
  of the 2.3 and 2.1 tops' view settings (9 to 11 lines, marked as
  boilerplate), since each variant names its own partitions' views.

## Use

    make test        what CI runs (three jobs of four threads)
    make bench       the bench's twelve runs under Verilator
    make counters-units  the unit benches of the 1.1 counters: wrap and first-beat latency
    make layout      every level from synthesis to GDS, with the top's hold ECO (for 1.1 the counters ECO, for 2.2 the metal-only ECO)
    make signoff     layout, then the sign-off command at every level and our own checks
    make handoff     the views for chip integration in build/handoff, at 2.1, 2.3 and 2.4 with the maps of spare and version cells and their checks, at 2.2 with the scan chain and GDS layer tables
    make spares-placed   the spare and version checks on the placed 2.1, 2.3 or 2.4 levels (part of make test)
    make spares-routed   the same on the routed 2.1, 2.3 or 2.4 levels, writing the maps (part of make signoff at 2.1, 2.3 and 2.4)
    make spares-status   the spare check with the used cells and the version check at 0x02 on the 2.2 top (part of make signoff at 2.2)
    make gds-layers-status  the XOR of the 2.2 top's stream against 2.1's, failing on any layer but V1 to M7 (part of make signoff at 2.2)
    make handoff-maps-check  the hand-off's maps against the routed DEFs (part of make handoff)
    make flat-timing flat timing of the routed design (SS, TT and FF); make flat-clock judges it, with the release's list in scripts/flat_waivers/
    make latency-window  each partition's latency window, in the flat timing sessions
    make targets     the design targets that sign-off does not measure
    make clock-report    the tables of the clock distribution report
    make cases       our own checks on their bad inputs in tests/cases
    make picture     the layout pictures in runs/
    make scan-shift  scan shift through every chain of the placed netlists
    make reset-sim   four-state reset simulation of every level
    make model       the Murphi models (outside CI; needs rumur)

CI (`.ci/run` with an empty HOME, on a clean clone) ran on commit 3795019
at 2.3 in 21 minutes, alone on the machine, and ended with `test: 30
passed, 0 failed`, and on commit 99d94b8 at 2.4 in 29 minutes, beside the
release run, with `test: 34 passed, 0 failed`, and again on commit 59d6822
(documents only) in 26 minutes, with `test: 34 passed, 0 failed`. At 2.4 it also runs the 2.4 scheduler's and top's benches and
mutants beside the older configurations', the 2.4 levels' flow to placement
with equivalence and early sign-off, and the spare and version checks at
0x04. Always give
`THREADS=8` to a target that may lay out (`make picture` and `make cases`
among them): at another thread count the layout stamps differ and every
level is laid out again. `make signoff THREADS=8 SIGNOFF_THREADS=12` is
how the recorded runs were made: layout results repeat exactly at a fixed
`THREADS`. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for a release. `RELEASE` picks what is built and
checked: by default the version in `VERSION` (2.4, the scheduler and the
top laid out again with the credit mend), or `RELEASE=2.3` (every level
laid out again with the four mends), `RELEASE=2.2` (the 2.1 top with the status
flag in metal), `RELEASE=2.1` (the narrow outline with spare and
version cells), `RELEASE=2.0` (the narrow outline),
`RELEASE=1.1` (the 1.0 top with the counters ECO) and `RELEASE=1.0`. The
2.4 record took 43 minutes on layouts built in its folder (signoff-14),
and a 2.4 layout of the scheduler and the top a few minutes. The
2.3 release run took 62 minutes from an empty build folder (signoff-13),
its layout 15 of them. The
2.2 record took 66 minutes on layouts already built in its folder, beside a
CI run (signoff-10), and the 2.1 record 48 minutes (signoff-08). From an empty build folder, 2.0 took 64 minutes (signoff-06)
and 1.1 75 minutes (signoff-04), most of it in the top's deck checks; run
side by side, 2.0, 1.0 and 1.1 took 96, 106 and 102 minutes (rebuild-03).

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in `tools/README.rst`. Open
tools do the rest: Verilator, OpenROAD, KLayout, Yosys, rumur and Python 3
with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, clock distribution report, design review, models, integration notes, release notes |
| `eco/` | the 1.1 change as patches on a copy of `rtl/` and `tb/`, the 2.1 version cells as a patch on that copy (`eco/version/`), the 2.2 status flag and version 0x02 as patches after those (`eco/status/`), the four 2.3 mends and version 0x03 after those (`eco/fix/`), the 2.4 mend and version 0x04 after those (`eco/credit/`), and the make rules that apply them and run the counters' unit benches |
| `rtl/` | RTL, one module per file; `rtl/macros/` our SRAM models |
| `tb/` | the top-level bench; `tb/models/` a clock-gate cell model for our own runs |
| `model/` | reference model and its tests; Murphi models |
| `flow/` | constraints, the stand-alone hand-off constraints of each release, and the layout scripts by level (the 2.1 levels in `*_spare`, the spare placement in `flow/common/`, the 2.2 metal-only ECO in `fas_top_status`, the 2.3 levels in `*_fix`, the 2.4 levels in `*_credit`), with flat timing and the latency window |
| `tools/` | everything that names the team's tools |
| `scripts/` | our own checks and reports: floorplan, clock, design targets, scan shift, reset, hand-off, latency window, clock report, pictures, the spare and version checks of 2.1, and the 2.2 ECO's DEF splice, GDS XOR and scan chain table |
| `tests/cases/` | bad inputs of our own checks, and the scripts that show each check failing on them |
| `tests/counters/` | the unit benches of the 1.1 counters |
| `designs/`, `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, sign-off record and the layout pictures |
