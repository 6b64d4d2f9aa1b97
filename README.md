# Mevagissey-FAS

The frame aggregator and plane sprayer (FAS) of a fabric ingress chip, in
ASAP7 at 850 MHz. It takes four 200G host ports of 256-bit beats, packs
their packets into frames of 4 to 16 beats per destination, and sprays the
frames over eight 100G fabric planes with a sequence number per
destination, so the egress can restore order. It is built as a two-level
hierarchy: four copies of the slice partition (`fas_slice`), one scheduler
partition (`fas_sched`) and a top (`fas_top`) with the crossbar, the credit
intake and an AHB-Lite register slave. The version is in `VERSION`.

![Routed top of release 2.1 with its clock trunk and the trees of its own registers: four slices in a column at the west edge, the tall scheduler beside them, the crossbar column at the east edge](runs/fas_top.png)

The routed top of release 2.1, the narrow outline with its spare groups,
after its hold ECO (run spare-01), 297.9 x 382.9 um, with its clock trunk
and trees drawn. `runs/LEVEL-placement.png` colours every level's cells by
unit, and `runs/LEVEL-clock.png` draws its clock tree.

**Status: signed off; release 2.1 is commit d02235b (run signoff-09).**
Release 2.1 is release 2.0 with spare cells at every level and the version
byte of `ID` in metal-programmable cells, so that a later fix can be made in
metal and vias alone. Its function, pins, outline, macro places, power grid
and clock structure are those of 2.0. Every level was laid out again with
its spare groups (`fas_slice_spare`, `fas_sched_spare` and the top variant
`fas_top_spare`) in a clean clone of b8e377e (run spare-01). One
`make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record` in a clean
clone of 99a6dd8, on those layouts, took 48 minutes (run signoff-08) and
gave SIGNOFF PASS at `fas_slice-spare`, `fas_sched-spare` and
`fas_top-spare`, with `lock` passing at each, and every one of our own
scripts passing, the spare and version checks among them. The `--release`
run on d02235b, the commit that holds that record, from a clean clone beside
the checkout, gave SIGNOFF PASS at all three levels with `lock` and `record`
passing, every one of our own scripts passing, and the layouts of spare-01
byte for byte, in 47 minutes (run signoff-09).

Release 2.0 is commit 0dd275b (run signoff-07), 1.1 is bea8757 and 1.0 is
f51cfa0, and all three stay buildable: `make signoff RELEASE=2.0`, `1.1` and
`1.0` build and check them. A clean build of 2.0 at c7fea68, the commit
that brought the 2.1 flow, gave the DEF, SPEF and GDS files of signoff-06
byte for byte at all three levels, and so did the same clone brought to
f14b758. Release 2.0 signed off again on that build as released: SIGNOFF PASS at `fas_slice`, `fas_sched_narrow` and
`fas_top-narrow` with `record` passing, and every one of our own scripts
passing (run rebuild-02). Release 1.1 did the same after the changes of 2.0
(run rebuild-01). No release is tagged: the release notes name each by its
commit. `doc/release_notes.rst` has what each release holds, a table of 2.1
against 2.0, and the known weaknesses.

## Targets

Figures come from the record run of release 2.1 (run signoff-08 on commit
99a6dd8, with the layouts of run spare-01 and the flat timing of run
flat-06), unless another run is named. Where 2.1 differs from 2.0, the 2.0
figure follows in brackets, from its release build (signoff-07, whose
layouts are those of signoff-06) and flat-05. Shares of cell area count the
spare cells in the area unless the row says otherwise. Records are in
`runs/`, bench runs by their `+test=` name.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host beats a cycle, four ports at 0.919 (4-beat packets) | at least 3.67 | 3.676 | bench `test=workload`, signoff-08 |
| Decisions a cycle, every slice backlogged | at least 1.0 | 1.000 | bench `test=workload`, signoff-08 |
| Odd and mixed packet lengths, four ports | 3.676 offered | 3.676 | bench `test=lengths` |
| Descriptor to decision, uncontended | at most 11 cycles | 7 (asserted in the top's RTL) | every bench run |
| `PLANE_FRAMES` against the model, and their sum against `DECISIONS` once drained | equal | equal in every run that checks them | bench `test=workload`, `lengths`, `registers`, `reset` |
| `PLANE_FRAMES` wrap, and the cycle in which a first beat shows | wraps to 0; C+3 | both, on every plane | `make counters-units` |
| `ID` | 0x46415301, low byte from the version cells | 0x46415301; `ID[7:0]` traced to its eight cells, every partner open (16 of 16 checks) | the version check, signoff-08 |
| Die of the narrow outline | at most 121,100 um² (plan), 114,041 (goal) | 114,040 um², 297.864 x 382.860 um, as in 2.0 | signoff-08 |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 | slice +0.056 (+0.058), scheduler +0.035 (+0.039), top +0.080 ns (+0.089) (sign-off); flat +0.024 ns (+0.028) | signoff-08, flat-06 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | slice +0.013, scheduler +0.015 (+0.016), top +0.017 ns (+0.009) (sign-off, FF) | signoff-08 |
| Hold closure margin, flat, SS and FF, both modes | at least 10 ps (specification) | +13.3 ps at FF (+11.5), +40 ps at SS (+34) | flat-06 |
| Clock insertion, top pin to any flop or SRAM pin | at most 595 ps | 400 to 464 ps at SS (394 to 451), 257 to 293 ps at FF (250 to 295), flat | flat-06 |
| Skew, flat across both levels | at most 100 ps | 64 ps at SS (58), 41 ps at TT (44), 36 ps at FF (45) | flat-06 |
| Hold buffers at each level | under 10% of cell area | slice 5.61% (6.77%), scheduler 5.83% (6.22%), top 7.80% (7.77%) | signoff-08 |
| Hold buffers, spares left out of the area | under 10% | slice 5.68%, scheduler 5.89%, top 8.10% | signoff-08 |
| SLVT cells at each level | at most 35% | slice 1.99% (1.55%), scheduler 6.52% (5.75%), top 0% | signoff-08 |
| SLVT cells, spares left out of the count | at most 35% | slice 2.02%, scheduler 6.61%, top 0% | signoff-08 |
| Spare groups | a grid of at most 30 um | slice 25, scheduler 14, top 79: 193 in the block, 3,474 cells | the spare check, signoff-08 |
| Spare cells' share of the standard-cell area | about 2% (plan) | slice 1.17%, scheduler 1.04%, top 3.70% | the spare check, signoff-08 |
| Every standard cell to the nearest group, spare flop and spare hold delay | at most 25 um | slice 19.59, 19.03 and 19.53 um, scheduler 18.36, 18.02 and 18.73 um, top 20.83, 20.30 and 20.64 um | the spare check, signoff-08 |
| Every group to its nearest neighbour | at most 30 um | slice 29.43 um, scheduler 23.74 um, top 29.43 um | the spare check, signoff-08 |
| Channels between partitions | at most 10 um | 3.00 to 9.71 um | signoff-08 |
| Partition utilization at the start | 56% | slice 55.99%, scheduler 55.93%, the floorplans of 2.0 | signoff-06, spare-01 |
| Static IR drop per rail, two levels added | at most 3% | worst 2.402% (scheduler 0.459% and top 1.944% on VDD) (2.406%) | signoff-08 |
| Static IR drop, each level's share | 0.5% partition, 2.5% top | slice 0.303% on VDD (0.318%), scheduler 0.472% on VSS, top 1.944% on VDD (1.947%) | signoff-08 |
| Top pins against release 1.1 | every pin on its 1.1 edge, layer and order; east and west pins at their 1.1 heights | all 3,941 | the floorplan check in CI on d02235b, the hand-off's pin check in signoff-08 |
| Routed DRC (the router's checker and the kit's deck) | no violation | 0 at every level | signoff-08 |
| Line and branch coverage of the bench | at least 90% | 100% and 100% at every level, with listed exclusions | signoff-08 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30 and 20, scheduler 27 and 20, top 29 and 17, as 2.0's | signoff-08 |
| Scan chains flushed, routed netlists | every chain | 4 per level, the top's 9,421 to 9,427 flops long through all five partitions, as in 2.0; spare scan flops stay out of them | signoff-08 |
| Control outputs known after reset, four-state | every level | pass, the top's from cycle 7 | signoff-08 |
| Cells | about 113,000 | 112,514 from synthesis in 1.0, buffers and ties aside; the 2.1 top with its version cells synthesizes to 17,984 (18,286); 158,053 routed, 3,474 of them spares (156,009) | signoff-08 |

## Closed and open

Closed in 2.1: spare groups of 18 RVT cells at every level, placed by the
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

- The scheduler's booking path keeps 3.6 ps less than in 2.0 (+24.4 ps
  extracted against +28.0, spare-01), the cost of its 14 groups among the
  scheduler's cells. It is the worst setup path flat, +24.4 ps at SS in
  flat-06 (+28.0 in flat-05). The credit loop has its 2.0 margin again
  (+84.3 ps against +82.7). Design review S13.
- The top's registers stand 29 to 34 ps after the slices at SS, against the
  18 ps that the trunk's register lead asks for, because their branch, which
  takes the lead's pads, was read 44.7 ps later on the global routes than
  on the placement's estimate (spare-01). The stand-alone constraints
  count from that later reference (410.8 to 471.8 ps at SS, handoff-05).
- The flat skew at SS rose to 64 ps (58 in 2.0), since those registers are
  the latest sinks, 464 ps, and the slices the earliest, 400 ps (flat-06).
- The hold ECO added 72 cells (56 in 2.0), again almost all on the credit
  intake's registers (spare-01), and keeps 17 ps at FF because flat timing read the
  credit inputs 5.3 ps below the top's own timing (narrow-02). The top holds
  7.80% of its cell area in hold buffers (7.77% in 2.0), 8.10% without the
  spares, within the 10% target (signoff-08).
- A neighbour's clock may come 18 ps early (11 ps in 2.0) but only 45 ps
  late (54 ps), the late side now set by the AHB read data
  (`ahb_hrdata[23]` at FF), whose cause we have not traced (flat-06).
- 54 of the top's 158 spare flops, in the west strip, lie 188.1 to 197.5 um
  from the nearest register of the top, and 18 more 26.2 to 51.4 um, so
  they serve only with a new clock branch (spare-01, design review S7).
- The top's spares take 3.70% of its standard-cell area against the plan's
  2% or so, because the groups follow the area over which its few cells
  spread (S10).
- No route to a spare's output, a hold delay's included, has been tried,
  and no metal-only ECO has been made on this base (spare-01, S11).
- The crossbar's east column of groups lies under the top's tightest
  routing: 19 of the 40 gcell edges over capacity after global routing lie
  at x = 281.58 to 282.15 um (spare-01, S12).
- The crossbar column is 50 um, where the plan allowed 54 um only with no
  overflow at global routing; no width met that literally (narrow-01,
  design review R32).
- The narrow scheduler's pin script types in the top's geometry; today the
  spans line up within 0.06 um, but no check would see a change (R34).
- The SRAM paths rest on the kit's typical-only views with a 10% derate,
  so every timing figure through an SRAM is an estimate, and the SRAMs'
  power is the specification's estimate.
- Crosstalk is not analysed; the closure margin of 10 ps is kept for it.
- The slice's tree is over its first share (38 ps of skew below its pin at
  SS against 30, flat-06; 44 ps in 2.0); the specification gives it 45 ps
  (route-10).
- The scheduler's IR drop is 0.472% of its 0.5% share (signoff-08).
- Seven mutants survive at the scheduler and the top, the same as in 2.0,
  listed in the design review with the reason we see for each (mutants-01,
  signoff-08); none fell in the counters' own lines.
- The counters wrap only in the unit bench, by a preload of the counter.
- `ID` reads 0x46415301 in 2.1, as in 1.0, 1.1 and 2.0, so software cannot
  tell 2.1 from 2.0 by it; from 2.1 on, its low byte is in version cells
  that a metal-only release can change.
- The IR figures take every M9 bundle as an ideal supply standing for the
  bumps.
- `duplicates` pairs the narrow scheduler's macro and pin scripts with the
  1.1 scheduler's (15 and 7 lines), kept apart so that the 1.1 inputs stay
  as released, besides the pairs listed for 1.1.

## Use

    make test        what CI runs (three jobs of four threads)
    make bench       the bench's twelve runs under Verilator
    make counters-units  the unit benches of the 1.1 counters: wrap and first-beat latency
    make layout      every level from synthesis to GDS, with the top's hold ECO (and for 1.1 the counters ECO)
    make signoff     layout, then the sign-off command at every level and our own checks
    make handoff     the views for chip integration in build/handoff, at 2.1 with the maps of spare and version cells, and their checks
    make spares-placed   the spare and version checks on the placed 2.1 levels (part of make test)
    make spares-routed   the same on the routed levels, writing the maps (part of make signoff)
    make handoff-maps-check  the hand-off's maps against the routed DEFs (part of make handoff)
    make flat-timing flat timing of the routed design (SS, TT and FF)
    make latency-window  each partition's latency window, in the flat timing sessions
    make targets     the design targets that sign-off does not measure
    make clock-report    the tables of the clock distribution report
    make cases       our own checks on their bad inputs in tests/cases
    make picture     the layout pictures in runs/
    make scan-shift  scan shift through every chain of the placed netlists
    make reset-sim   four-state reset simulation of every level
    make model       the Murphi models (outside CI; needs rumur)

CI ran on commit d02235b in 20 minutes beside the release run (15 minutes
alone on b3586e6) and ended with `test: 22 passed, 0 failed`. Always give
`THREADS=8` to a target that may lay out (`make picture` and `make cases`
among them): at another thread count the layout stamps differ and every
level is laid out again. `make signoff THREADS=8 SIGNOFF_THREADS=12` is
how the recorded runs were made: layout results repeat exactly at a fixed
`THREADS`. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for a release. `RELEASE` picks what is built and
checked: by default the version in `VERSION` (2.1, the narrow outline with
spare and version cells), or `RELEASE=2.0` (the narrow outline),
`RELEASE=1.1` (the 1.0 top with the counters ECO) and `RELEASE=1.0`. The
2.1 record took 48 minutes on layouts already built in its folder
(signoff-08). From an empty build folder, 2.0 took 64 minutes (signoff-06)
and 1.1 75 minutes (signoff-04), most of it in the top's deck checks.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in `tools/README.rst`. Open
tools do the rest: Verilator, OpenROAD, KLayout, Yosys, rumur and Python 3
with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, clock distribution report, design review, models, integration notes, release notes |
| `eco/` | the 1.1 change as patches on a copy of `rtl/` and `tb/`, the 2.1 version cells as a patch on that copy (`eco/version/`), and the make rules that apply them and run the counters' unit benches |
| `rtl/` | RTL, one module per file; `rtl/macros/` our SRAM models |
| `tb/` | the top-level bench; `tb/models/` a clock-gate cell model for our own runs |
| `model/` | reference model and its tests; Murphi models |
| `flow/` | constraints, the stand-alone hand-off constraints of each release, and the layout scripts by level (the 2.1 levels in `*_spare`, the spare placement in `flow/common/`), with flat timing and the latency window |
| `tools/` | everything that names the team's tools |
| `scripts/` | our own checks and reports: floorplan, clock, design targets, scan shift, reset, hand-off, latency window, clock report, pictures, and the spare and version checks of 2.1 |
| `tests/cases/` | bad inputs of our own checks, and the scripts that show each check failing on them |
| `tests/counters/` | the unit benches of the 1.1 counters |
| `designs/`, `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, sign-off record and the layout pictures |
