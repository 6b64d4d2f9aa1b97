# Mevagissey-FAS

The frame aggregator and plane sprayer (FAS) of a fabric ingress chip, in
ASAP7 at 850 MHz. It takes four 200G host ports of 256-bit beats, packs
their packets into frames of 4 to 16 beats per destination, and sprays the
frames over eight 100G fabric planes with a sequence number per
destination, so the egress can restore order. It is built as a two-level
hierarchy: four copies of the slice partition (`fas_slice`), one scheduler
partition (`fas_sched`) and a top (`fas_top`) with the crossbar, the credit
intake and an AHB-Lite register slave. The version is in `VERSION`.

![Routed top of release 1.1 with its clock trunk and the tree of its own registers: four slices in a column at the west edge, the scheduler beside them, the crossbar column at the east edge](runs/fas_top.png)

The routed top of release 1.1, after its hold ECO and the counters ECO (run
signoff-04), 353.3 x 382.9 um, with its clock trunk and tree drawn.
`runs/LEVEL-placement.png` colours every level's cells by unit, the 1.1
counters included, and `runs/LEVEL-clock.png` draws its clock tree.

**Status: signed off; release 1.1 is commit bea8757 (run signoff-05).** Release 1.1 adds the per-plane frame
counters `PLANE_FRAMES[0..7]` to the released 1.0 top as a functional ECO
on its routed database; the RTL of 1.0 stays frozen in `rtl/` and `tb/`,
and the change stands as a patch in `eco/`. One `make signoff
SIGNOFF_ARGS=--record` from a clean clone of da708a3 built the partitions,
the 1.0 top and the ECO and ran every check (run signoff-04): SIGNOFF PASS
at the slice and the scheduler, and at `fas_top-counters` every check but
one goal, whose window around the 1.0 die area had been rounded wrongly;
with the window mended (37d78e2), the top's record was run again on the same
build and passed. The `--release` run on bea8757, the commit that holds
that record, from a clean clone beside the checkout, gave SIGNOFF PASS at
all three levels with `lock`, `record` and `frozen` passing, every one of
our own scripts passing, and the layouts of signoff-04 byte for byte (run
signoff-05). Release 1.0 is commit f51cfa0 (run
signoff-03); `make signoff RELEASE=1.0` builds and checks it, and `make
signoff-fas_top` signs off its top, which passed again with `--release` on
the 1.1 build (signoff-05). No release is tagged: the release notes
name each by its commit. `doc/release_notes.rst` has what each release holds
and its known weaknesses.

## Targets

Figures come from the clean build of release 1.1 (run signoff-04, commit
da708a3 with the top's record run again at 37d78e2), which the release
build of bea8757 (signoff-05) gave again, unless another run is named; where 1.1 differs from 1.0, the 1.0 figure of signoff-02 follows in
brackets. Records are in `runs/`, bench runs by their `+test=` name.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host beats a cycle, four ports at 0.919 (4-beat packets) | at least 3.67 | 3.676 | bench `test=workload` |
| Decisions a cycle, every slice backlogged | at least 1.0 | 1.000 | bench `test=workload` |
| Odd and mixed packet lengths, four ports | 3.676 offered | 3.676 | bench `test=lengths` |
| Descriptor to decision, uncontended | at most 11 cycles | 7 (asserted in the top's RTL) | every bench run |
| `PLANE_FRAMES` against the model, and their sum against `DECISIONS` once drained | equal | equal in every run that checks them | bench `test=workload`, `lengths`, `registers`, `reset` |
| `PLANE_FRAMES` wrap, and the cycle in which a first beat shows | wraps to 0; C+3 | both, on every plane | `make counters-units` |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 | slice +0.058, scheduler +0.035, top +0.087 ns (+0.089) (sign-off); flat +0.026 ns | signoff-04, flat-04 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | slice +0.013, scheduler +0.015, top +0.012 ns (sign-off, FF) | signoff-04 |
| Hold closure margin, flat, SS and FF, both modes | at least 10 ps (specification) | +11.5 ps at FF, +38 ps at SS | flat-04 |
| Clock insertion, top pin to any flop or SRAM pin | at most 595 ps | 357 to 431 ps at SS (429), 225 to 274 ps at FF, flat | flat-04 |
| Skew, flat across both levels | at most 100 ps | 74 ps at SS (72), 56 ps at TT, 49 ps at FF | flat-04 |
| Hold buffers at each level | under 10% of cell area | slice 6.77%, scheduler 5.15%, top 3.89% (4.10%) | signoff-04 |
| SLVT cells at each level | at most 35% | slice 1.55%, scheduler 3.65%, top 0% | signoff-04 |
| Channels between partitions | at most 10 um | 3.00 to 6.02 um | signoff-04 |
| Partition utilization at the start | 56% | slice 55.99%, scheduler 55.97% | signoff-04 |
| Static IR drop per rail, two levels added | at most 3% | worst 2.415% (scheduler 0.468% and top 1.947% on VDD) | signoff-04 |
| Static IR drop, each level's share | 0.5% partition, 2.5% top | slice 0.318%, scheduler 0.468%, top 1.947% (VDD, the worse rail) | signoff-04 |
| Outline fixed at RTL freeze | die 135,300 um², slice 16,740, scheduler 6,770 | 135,273, 16,737 and 6,764 um², as 1.0 | signoff-04 |
| Cells added by the counters ECO | at most 2,500 (goal) | 2,226, and 372 removed | signoff-04 |
| 1.0 cells kept by the ECO, partitions unchanged | every 1.0 cell but the listed ones; partition DEF and GDS as 1.0 | `frozen` 8 of 8 items; DEFs byte for byte, GDS byte for byte once dated alike | signoff-04 |
| Equivalence of the ECO netlist with the patched RTL | proved | proved (sign-off `equiv`, and `make equivalence-fas_top_counters`) | signoff-04 |
| Routed DRC (the router's checker and the kit's deck) | no violation | 0 at every level | signoff-04 |
| Line and branch coverage of the bench | at least 90% | 100% and 100% at every level, the patched top included, with listed exclusions | signoff-04 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30 and 20; scheduler 27 and 20; patched top 29 and 17, as 1.0's | signoff-04 |
| Scan chains flushed, routed netlists | every chain | 4 per level, the top's 9,419 to 9,431 flops long (9,353 to 9,359) through all five partitions | signoff-04 |
| Control outputs known after reset, four-state | every level | pass, the patched top included | signoff-04 |
| Cells | about 113,000 | 112,514 from synthesis in 1.0, buffers and ties aside (slice 20,115, scheduler 15,581, top 16,473); the patched top synthesizes to 17,967; 158,800 routed (156,946) | signoff-04 |

## Closed and open

Closed in 1.1: the per-plane frame counters as a patch on the frozen
sources, with their checks in the bench (workload, lengths, registers and
reset runs), a wrap and a latency unit bench, each seen failing on a bad
input, coverage and mutants at the 1.0 levels; the counters ECO on the
routed 1.0 top as the scripted stage `8_counters` (cones copied, dead gates
swept, 1.0 cells locked, clock joined at new leaf buffers, scan stitched,
hold to 10 ps flat at SS and FF in both modes, setup met); its sign-off
configuration `fas_top-counters` with `frozen` against the 1.0 top; the
equivalence of its netlist; every one of our own scripts on 1.1 (flat
timing at SS, TT and FF, the flat clock limits, design targets, latency
windows, reset simulation, scan shift, hand-off views and stand-alone
constraints, clock report); the specification, interface specification,
integration notes, clock distribution report, design review and model at
1.1.

Closed in 1.0 and kept: the RTL of every level, frozen; the twelve-run
self-checking bench with full line and branch coverage; constraints by level
and mode; every level through synthesis, scan, floorplan, power grid,
placement, clock tree, routing, fill and GDS, and the top's hold ECO; the
top's scripted clock trunk; each partition's latency window; our own checks
of insertion, skew, hold-buffer area, SLVT share, channels and the IR drop
of both levels added, each seen failing on its bad input in `tests/cases/`.

Open and weak, each with its figure in `runs/`:

- The SRAM paths rest on the kit's typical-only views with a 10% derate,
  so every timing figure through an SRAM is an estimate, and the SRAMs'
  power is the specification's estimate.
- Crosstalk is not analysed; the closure margin of 10 ps is kept for it.
- A neighbour's clock may come only 12 ps early at the host inputs
  (flat-04: 13 ps in 1.1, 12 in 1.0), because every input's minimum budget
  is 0; the late side fell from 51 to 49 ps with the ECO.
- The slice's tree is over its first share (44 ps of skew below its pin
  against 30); the specification now gives it 45 ps, after five attempts
  (route-10). The flat limits hold with 26 ps to spare.
- The scheduler's IR drop is 0.468% of its 0.5% share.
- Seven mutants survive at the scheduler and the top, listed in the design
  review with the reason we see for each; the two proofs tried gave no
  answer (mutants-01). No mutant of the patched top's run fell in the
  counters' own lines, so the bench checks of `PLANE_FRAMES` are measured by
  coverage and by the unit benches' bad inputs, not by mutants.
- The counters wrap only in the unit bench, by a preload of the counter;
  the top-level bench cannot reach 2^32 frames.
- The `ID` register reads the same in 1.0 and 1.1, so software tells the
  releases apart only by reading `PLANE_FRAMES` after traffic (1.0 reads 0).
- The IR figures take every M9 bundle as an ideal supply standing for the
  bumps; the bundle currents are those of 1.0 (signoff-01).
- `duplicates` still pairs the ECO's route summary with the route stage's
  and the hold ECO's by shape, and the test cases' opening lines.

## Use

    make test        what CI runs (12 minutes alone, 25 beside a sign-off run; three jobs of four threads)
    make bench       the bench's twelve runs under Verilator
    make counters-units  the unit benches of the 1.1 counters: wrap and first-beat latency
    make layout      every level from synthesis to GDS, with the top's hold ECO and the 1.1 counters ECO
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
checked: by default the version in `VERSION` (1.1, the top with the
counters ECO), or `RELEASE=1.0` for the 1.0 top as released. From an empty
build folder, 1.1 took 75 minutes (signoff-04); 1.0 took 172 minutes on a
loaded machine (signoff-02) and 121 minutes for its release (signoff-03),
most of it in the top's deck checks.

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
