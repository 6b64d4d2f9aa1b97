# Mevagissey-FAS

The frame aggregator and plane sprayer (FAS) of a fabric ingress chip, in
ASAP7 at 850 MHz. It takes four 200G host ports of 256-bit beats, packs
their packets into frames of 4 to 16 beats per destination, and sprays the
frames over eight 100G fabric planes with a sequence number per
destination, so the egress can restore order. It is built as a two-level
hierarchy: four copies of the slice partition (`fas_slice`), one scheduler
partition (`fas_sched`) and a top (`fas_top`) with the crossbar, the credit
intake and an AHB-Lite register slave. The version is in `VERSION`.

![Routed top of release 2.0 with its clock trunk and the trees of its own registers: four slices in a column at the west edge, the tall scheduler beside them, the crossbar column at the east edge](runs/fas_top.png)

The routed top of release 2.0, the narrow outline, after its hold ECO (run
signoff-06), 297.9 x 382.9 um, with its clock trunk and trees drawn.
`runs/LEVEL-placement.png` colours every level's cells by unit, and
`runs/LEVEL-clock.png` draws its clock tree.

**Status: signed off; release 2.0 is commit 0dd275b (run signoff-07).** Release 2.0 is the
function of release 1.1 (the 1.0 sources with the plane frame counters of
`eco/`) on a die 15.7% smaller: the scheduler's netlist in a tall outline
(`fas_sched_narrow`), and the top's whole flow run again on the patched
sources (`fas_top-narrow`), with every pin on its 1.1 edge, layer and order
and the east and west pins at their 1.1 heights. The slices are those of 1.1
byte for byte. One `make signoff SIGNOFF_ARGS=--record` from a clean clone of fdb995d
beside the checkout built every level and ran every check in 64 minutes (run
signoff-06): SIGNOFF PASS at `fas_slice`, `fas_sched_narrow` and
`fas_top-narrow`, with `lock` passing at each, and every one of our own
scripts passing. The `--release` run on 0dd275b, the commit that holds that
record, from a clean clone beside the checkout, gave SIGNOFF PASS at all
three levels with `lock` and `record` passing, every one of our own scripts
passing, and the layouts of signoff-06 byte for byte, in 50 minutes (run
signoff-07). Releases 1.1 (bea8757) and 1.0 (f51cfa0) stay
buildable: `make signoff RELEASE=1.1` and `RELEASE=1.0` build and check
them, and a build of 1.1 after the changes of 2.0 gave the DEF, SPEF and GDS
files of its release run byte for byte and signed off again as released
(run rebuild-01). No release is
tagged: the release notes name each by its commit. `doc/release_notes.rst`
has what each release holds, a table of 2.0 against 1.1, and the known
weaknesses.

## Targets

Figures come from the clean build of release 2.0 (run signoff-06, commit
fdb995d), which the release build (signoff-07) gave again, unless another
run is named; where 2.0 differs from 1.1, the 1.1 figure of signoff-04
follows in brackets. Records are in `runs/`, bench runs by their `+test=`
name.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host beats a cycle, four ports at 0.919 (4-beat packets) | at least 3.67 | 3.676 | bench `test=workload` |
| Decisions a cycle, every slice backlogged | at least 1.0 | 1.000 | bench `test=workload` |
| Odd and mixed packet lengths, four ports | 3.676 offered | 3.676 | bench `test=lengths` |
| Descriptor to decision, uncontended | at most 11 cycles | 7 (asserted in the top's RTL) | every bench run |
| `PLANE_FRAMES` against the model, and their sum against `DECISIONS` once drained | equal | equal in every run that checks them | bench `test=workload`, `lengths`, `registers`, `reset` |
| `PLANE_FRAMES` wrap, and the cycle in which a first beat shows | wraps to 0; C+3 | both, on every plane | `make counters-units` |
| Die of the narrow outline | at most 121,100 um² (plan), 114,041 (goal) | 114,040 um², 297.864 x 382.860 um (135,273) | signoff-06 |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 | slice +0.058, scheduler +0.039 (+0.035), top +0.089 ns (+0.087) (sign-off); flat +0.028 ns (+0.026) | signoff-06, flat-05 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | slice +0.013, scheduler +0.016 (+0.015), top +0.009 ns (+0.012) (sign-off, FF) | signoff-06 |
| Hold closure margin, flat, SS and FF, both modes | at least 10 ps (specification) | +11.5 ps at FF, +34 ps at SS (+38) | flat-05 |
| Clock insertion, top pin to any flop or SRAM pin | at most 595 ps | 394 to 451 ps at SS (357 to 431), 250 to 295 ps at FF, flat | flat-05 |
| Skew, flat across both levels | at most 100 ps | 58 ps at SS (74), 44 ps at TT (56), 45 ps at FF (49) | flat-05 |
| Hold buffers at each level | under 10% of cell area | slice 6.77%, scheduler 6.22% (5.15%), top 7.77% (3.89%) | signoff-06 |
| SLVT cells at each level | at most 35% | slice 1.55%, scheduler 5.75% (3.65%), top 0% | signoff-06 |
| Channels between partitions | at most 10 um | 3.00 to 9.71 um (6.02) | signoff-06 |
| Partition utilization at the start | 56% | slice 55.99%, scheduler 55.93% (55.97%) | signoff-06 |
| Static IR drop per rail, two levels added | at most 3% | worst 2.406% (scheduler 0.459% and top 1.947% on VDD) (2.415%) | signoff-06 |
| Static IR drop, each level's share | 0.5% partition, 2.5% top | slice 0.318%, scheduler 0.472% on VSS (0.468%), top 1.947% on VDD | signoff-06 |
| Top pins against release 1.1 | every pin on its 1.1 edge, layer and order; east and west pins at their 1.1 heights | all 3,941 | the floorplan check, signoff-06 |
| Routed DRC (the router's checker and the kit's deck) | no violation | 0 at every level | signoff-06 |
| Line and branch coverage of the bench | at least 90% | 100% and 100% at every level, with listed exclusions | signoff-06 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30 and 20, scheduler 27 and 20, top 29 and 17, as 1.1's | signoff-06 |
| Scan chains flushed, routed netlists | every chain | 4 per level, the top's 9,421 to 9,427 flops long (9,419 to 9,431) through all five partitions | signoff-06 |
| Control outputs known after reset, four-state | every level | pass | signoff-06 |
| Cells | about 113,000 | 112,514 from synthesis in 1.0, buffers and ties aside; the patched top synthesizes to 18,286 in the narrow flow; 156,009 routed (158,800) | signoff-06 |

## Closed and open

Closed in 2.0: the narrow scheduler `fas_sched_narrow` (register files in
two upright columns facing one channel, descriptor and decision pins
opposite their slices) with its own locked limits and SIGNOFF PASS; the
floorplan study of the narrow top at placement and global routing, which
found the channel beside the scheduler short of tracks and widened it; the
narrow top `fas_top-narrow` through its whole flow on the patched sources,
with its pins placed from a plan of the released 1.1 top and held to it by
the floorplan check, the clock pin on a free M7 track under the channel,
the clock trunk balanced on global routes with two register roots, and the
hold ECO; the IR drop of both levels added with the bundle currents summed
again (and for 1.1); every one of our own scripts on 2.0 (flat timing at
SS, TT and FF, the flat clock limits and now the flat closure margins,
design targets, latency windows, reset simulation, scan shift, hand-off
views and stand-alone constraints, clock report); the design review rows
N1 to N4 and R28 to R35, seven of them from a reading of the floorplan as
built; the specification, integration notes, clock distribution report and
release notes at 2.0.

Closed in 1.1 and 1.0 and kept: the frozen RTL and its patch, the
twelve-run self-checking bench with full line and branch coverage and the
counters' unit benches; constraints by level and mode; every level through
synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill
and GDS; the top's scripted clock trunk; each partition's latency window;
our own checks, each seen failing on its bad input in `tests/cases/`.

Open and weak, each with its figure in `runs/`:

- The top holds 7.77% of its cell area in hold buffers (3.89% in 1.1),
  within the 10% target; the ECO keeps 17 ps because flat timing read the
  credit inputs 5.3 ps below the top's own timing (narrow-02).
- The crossbar column is 50 um, where the plan allowed 54 um only with no
  overflow at global routing; no width met that literally, and 0.5% of the
  die stood above 100% at 50 um (narrow-01, design review R32).
- The narrow scheduler's pin script types in the top's geometry; today the
  spans line up within 0.06 um, but no check would see a change (R34).
- A neighbour's clock may come only 11 ps early at the block's inputs
  (13 ps in 1.1, flat-04), because every input's minimum budget is 0 (flat-05).
- The SRAM paths rest on the kit's typical-only views with a 10% derate,
  so every timing figure through an SRAM is an estimate, and the SRAMs'
  power is the specification's estimate.
- Crosstalk is not analysed; the closure margin of 10 ps is kept for it.
- The slice's tree is over its first share (44 ps of skew below its pin
  against 30); the specification gives it 45 ps (route-10).
- The scheduler's IR drop is 0.472% of its 0.5% share (sched-narrow-01).
- Seven mutants survive at the scheduler and the top, listed in the design
  review with the reason we see for each (mutants-01); none fell in the
  counters' own lines.
- The counters wrap only in the unit bench, by a preload of the counter.
- The `ID` register reads the same in 1.0, 1.1 and 2.0.
- The IR figures take every M9 bundle as an ideal supply standing for the
  bumps.
- `duplicates` pairs the narrow scheduler's macro and pin scripts with the
  1.1 scheduler's (15 and 7 lines), kept apart so that the 1.1 inputs stay
  as released, besides the pairs listed for 1.1.

## Use

    make test        what CI runs (11 minutes alone and 15 beside a sign-off run at 2.0; three jobs of four threads)
    make bench       the bench's twelve runs under Verilator
    make counters-units  the unit benches of the 1.1 counters: wrap and first-beat latency
    make layout      every level from synthesis to GDS, with the top's hold ECO (and for 1.1 the counters ECO)
    make signoff     layout, then the sign-off command at every level and our own checks
    make handoff     the views for chip integration in build/handoff, and their checks
    make flat-timing flat timing of the routed design (SS, TT and FF)
    make latency-window  each partition's latency window, in the flat timing sessions
    make targets     the design targets that sign-off does not measure
    make clock-report    the tables of the clock distribution report
    make cases       our own checks on their bad inputs in tests/cases
    make picture     the layout pictures in runs/
    make scan-shift  scan shift through every chain of the placed netlists
    make reset-sim   four-state reset simulation of every level
    make model       the Murphi models (outside CI; needs rumur)

`make signoff THREADS=8 SIGNOFF_THREADS=12` is how the recorded runs were
made: layout results repeat exactly at a fixed `THREADS`. Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for a release. `RELEASE` picks what is built and
checked: by default the version in `VERSION` (2.0, the narrow outline), or
`RELEASE=1.1` (the 1.0 top with the counters ECO) and `RELEASE=1.0`. From an
empty build folder, 2.0 took 64 minutes (signoff-06) and 1.1 75 minutes
(signoff-04), most of it in the top's deck checks.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in `tools/README.rst`. Open
tools do the rest: Verilator, OpenROAD, KLayout, Yosys, rumur and Python 3
with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, clock distribution report, design review, models, integration notes, release notes |
| `eco/` | the 1.1 change as patches on a copy of `rtl/` and `tb/`, and the make rules that apply them and run the counters' unit benches |
| `rtl/` | RTL, one module per file; `rtl/macros/` our SRAM models |
| `tb/` | the top-level bench; `tb/models/` a clock-gate cell model for our own runs |
| `model/` | reference model and its tests; Murphi models |
| `flow/` | constraints, the stand-alone hand-off constraints, and the layout scripts by level, with flat timing and the latency window |
| `tools/` | everything that names the team's tools |
| `scripts/` | our own checks and reports: floorplan, clock, design targets, scan shift, reset, hand-off, latency window, clock report, pictures |
| `tests/cases/` | bad inputs of our own checks, and the scripts that show each check failing on them |
| `tests/counters/` | the unit benches of the 1.1 counters |
| `designs/`, `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, sign-off record and the layout pictures |
