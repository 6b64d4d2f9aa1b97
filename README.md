# Mevagissey-FAS

The frame aggregator and plane sprayer (FAS) of a fabric ingress chip, in
ASAP7 at 850 MHz. It takes four 200G host ports of 256-bit beats, packs
their packets into frames of 4 to 16 beats per destination, and sprays the
frames over eight 100G fabric planes with a sequence number per
destination, so the egress can restore order. It is built as a two-level
hierarchy: four copies of the slice partition (`fas_slice`), one scheduler
partition (`fas_sched`) and a top (`fas_top`) with the crossbar, the credit
intake and an AHB-Lite register slave. The version is in `VERSION`.

![Routed top with its clock trunk and the tree of its own registers: four slices in a column at the west edge, the scheduler beside them, the crossbar column at the east edge](runs/fas_top.png)

The routed top after its hold ECO (run signoff-02), 353.3 x 382.9 um, with
its clock trunk and tree drawn. `runs/LEVEL-placement.png` colours every
level's cells by unit, and `runs/LEVEL-clock.png` draws its clock tree.

**Status: signed off; release 1.0 is commit f51cfa0, tagged `v1.0`.** The
RTL is frozen. One `make signoff --release` build from a clean checkout of
f51cfa0 gave SIGNOFF PASS at the slice, the scheduler and the top, and every
one of our own scripts passed (run signoff-03). The first clean build,
signoff-02 on add5513, recorded the figures, and the release build gave its
layouts again byte for byte. `doc/release_notes.rst` has what 1.0 holds and
its known weaknesses.

## Targets

Figures come from the clean build of commit add5513 (run signoff-02), which
the release build of f51cfa0 (signoff-03) gave again, unless another run is
named; records are in `runs/`, bench runs by their
`+test=` name.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host beats a cycle, four ports at 0.919 (4-beat packets) | at least 3.67 | 3.676 | bench `test=workload` |
| Decisions a cycle, every slice backlogged | at least 1.0 | 1.000 | bench `test=workload` |
| Odd and mixed packet lengths, four ports | 3.676 offered | 3.676 | bench `test=lengths` |
| Descriptor to decision, uncontended | at most 11 cycles | 7 (asserted in the top's RTL) | every bench run |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 | slice +0.058, scheduler +0.035, top +0.089 ns (sign-off); flat +0.026 ns | signoff-02, flat-03 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | slice +0.013, scheduler +0.015, top +0.012 ns (sign-off, FF) | signoff-02 |
| Hold closure margin, flat, SS and FF, both modes | at least 10 ps (specification) | +11.5 ps at FF, +38 ps at SS | flat-03 |
| Clock insertion, top pin to any flop or SRAM pin | at most 595 ps | 357 to 429 ps at SS, 225 to 274 ps at FF, flat | flat-03 |
| Skew, flat across both levels | at most 100 ps | 72 ps at SS, 56 ps at TT, 49 ps at FF | flat-03 |
| Hold buffers at each level | under 10% of cell area | slice 6.77%, scheduler 5.15%, top 4.10% | signoff-02 |
| SLVT cells at each level | at most 35% | slice 1.55%, scheduler 3.65%, top 0% | signoff-02 |
| Channels between partitions | at most 10 um | 3.00 to 6.02 um | signoff-02 |
| Partition utilization at the start | 56% | slice 55.99%, scheduler 55.97% | signoff-02 |
| Static IR drop per rail, two levels added | at most 3% | worst 2.415% (scheduler 0.468% and top 1.947% on VDD) | signoff-02 |
| Static IR drop, each level's share | 0.5% partition, 2.5% top | slice 0.318%, scheduler 0.468%, top 1.947% (VDD, the worse rail) | signoff-02 |
| Outline fixed at RTL freeze | die 135,300 um², slice 16,740, scheduler 6,770 | 135,273, 16,737 and 6,764 um² | signoff-02 |
| Routed DRC (the router's checker and the kit's deck) | no violation | 0 at every level | signoff-02 |
| Line and branch coverage of the bench | at least 90% | 100% and 100% at every level, with listed exclusions | signoff-02 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30 and 20; scheduler 27 and 20; top 29 and 17 | signoff-03 |
| Scan chains flushed, routed netlists | every chain | 4 per level, the top's 9,353 to 9,359 flops long through all five partitions | signoff-02 |
| Control outputs known after reset, four-state | every level | pass | signoff-02 |
| Cells | about 113,000 | 112,514 from synthesis, buffers and ties aside (slice 20,115, scheduler 15,581, top 16,473); 156,946 routed | signoff-02 |

## Closed and open

Closed: the specification, interface specification, design review and
models; the RTL of every level, frozen; the twelve-run self-checking bench
with full line and branch coverage; constraints by level and mode; every
level through synthesis, scan, floorplan, power grid, placement, clock tree,
routing, fill and GDS, and the top's hold ECO on its routed database; the
top's scripted clock trunk; hold closed to 10 ps flat at SS and FF in both
modes; flat timing with extracted parasitics at SS, TT and FF; each
partition's latency window and the tolerance of neighbouring clocks; our own
checks of insertion, skew, hold-buffer area, SLVT share, channels and the IR
drop of both levels added, each seen failing on its bad input in
`tests/cases/`; the hand-off views with stand-alone constraints and their
checks (`make handoff`); the clock distribution report and the integration
notes; release 1.0 with its release notes.

Open and weak, each with its figure in `runs/`:

- The SRAM paths rest on the kit's typical-only views with a 10% derate,
  so every timing figure through an SRAM is an estimate, and the SRAMs'
  power is the specification's estimate.
- Crosstalk is not analysed; the closure margin of 10 ps is kept for it.
- A neighbour's clock may come only 12 ps early at the host inputs
  (latency-02), because every input's minimum budget is 0.
- The slice's tree is over its first share (44 ps of skew below its pin
  against 30); the specification now gives it 45 ps, after five attempts
  (route-10). The flat limits hold with 28 ps to spare.
- The scheduler's IR drop is 0.468% of its 0.5% share.
- Seven mutants survive at the scheduler and the top, listed in the design
  review with the reason we see for each; the two proofs tried gave no
  answer (mutants-01).
- The IR figures take every M9 bundle as an ideal supply standing for the
  bumps.
- `duplicates` still pairs the ECO's route summary with the route stage's
  by shape, the two SRAM models' clock checks, and the test cases' opening
  lines.

## Use

    make test        what CI runs (about 11 minutes, three jobs of four threads)
    make bench       the bench's twelve runs under Verilator
    make layout      every level from synthesis to GDS, with the top's hold ECO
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
`SIGNOFF_ARGS=--release` for a release. From an empty build folder it took
172 minutes on a loaded machine (signoff-02) and 121 minutes for the
release (signoff-03), most of it in the top's deck checks.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in `tools/README.rst`. Open
tools do the rest: Verilator, OpenROAD, KLayout, Yosys, rumur and Python 3
with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, clock distribution report, design review, models, integration notes, release notes |
| `rtl/` | RTL, one module per file; `rtl/macros/` our SRAM models |
| `tb/` | the top-level bench; `tb/models/` a clock-gate cell model for our own runs |
| `model/` | reference model and its tests; Murphi models |
| `flow/` | constraints, the stand-alone hand-off constraints, and the layout scripts by level, with flat timing and the latency window |
| `tools/` | everything that names the team's tools |
| `scripts/` | our own checks and reports: floorplan, clock, design targets, scan shift, reset, hand-off, latency window, clock report, pictures |
| `tests/cases/` | bad inputs of our own checks, and the scripts that show each check failing on them |
| `designs/`, `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, sign-off record and the layout pictures |
