# Mevagissey-FAS

The frame aggregator and plane sprayer (FAS) of a fabric ingress chip, in
ASAP7 at 850 MHz. It takes four 200G host ports of 256-bit beats, packs
their packets into frames of 4 to 16 beats per destination, and sprays the
frames over eight 100G fabric planes with a sequence number per
destination, so the egress can restore order. It is built as a two-level
hierarchy: four copies of the slice partition (`fas_slice`), one scheduler
partition (`fas_sched`) and a top (`fas_top`) with the crossbar, the credit
intake and an AHB-Lite register slave.

![Routed top with its clock trunk and the tree of its own registers: four slices in a column at the west edge, the scheduler beside them, the crossbar column at the east edge](runs/fas_top.png)

The routed top (run fas_top-08), 353.3 x 382.9 um, with its clock trunk and
tree drawn. The slice and the scheduler are in `runs/fas_slice.png` and
`runs/fas_sched.png`.

**Status: SIGNOFF PASS at every level, one step short of signed off.**
The RTL is frozen. Every level is routed to GDS, the sign-off command gave
SIGNOFF PASS at the slice, the scheduler and the top (run signoff-01), and
our own checks of flat timing, the clock and the design targets pass. These
steps ran one by one in one build folder. A single `make signoff` from a
clean checkout, which the design needs to count as signed off, has not run
yet. Figures below come from the runs named beside them
(records in `runs/`, bench runs by their `+test=` name). Bench, coverage and
mutant figures are from commit d8831ec, the last RTL change; every layout,
flat timing and sign-off figure is from commit ecf7a6a.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host beats a cycle, four ports at 0.919 (4-beat packets) | at least 3.67 | 3.676 | bench `test=workload` |
| Decisions a cycle, every slice backlogged | at least 1.0 | 1.000 | bench `test=workload` |
| Odd and mixed packet lengths, four ports | 3.676 offered | 3.676 | bench `test=lengths` |
| Descriptor to decision, uncontended | at most 11 cycles | 7 (asserted in the top's RTL) | every bench run |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 | slice +0.082, scheduler +0.033, top +0.099 ns (sign-off); flat +0.024 ns | signoff-01, flat-02 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | slice +0.007, scheduler +0.011, top +0.0065 ns (sign-off); flat +0.002 ns at FF | signoff-01, flat-02 |
| Clock insertion, top pin to any flop or SRAM pin | at most 595 ps | 358 to 424 ps at SS, 226 to 270 ps at FF, flat | flat-02 |
| Skew, flat across both levels | at most 100 ps | 65 ps at SS, 44 ps at FF | flat-02 |
| Hold buffers at each level | under 10% of cell area | slice 4.5%, scheduler 4.9%, top 5.5% | targets-02 |
| SLVT cells at each level | at most 35% | slice 1.6%, scheduler 3.7%, top 0% | targets-02 |
| Channels between partitions | at most 10 um | 3.0 to 6.0 um | targets-02 |
| Partition utilization at the start | 56% | slice 55.99%, scheduler 55.97% | route-08, route-09 |
| Static IR drop per rail, two levels added | at most 3% | worst 2.41% (scheduler 0.468% and top 1.943% on VDD) | targets-02 |
| Static IR drop, each level's share | 0.5% partition, 2.5% top | slice 0.245%, scheduler 0.468%, top 1.943% (VDD, the worse rail at each level) | signoff-01 |
| Routed DRC (the router's checker and the kit's deck) | no violation | 0 at every level | signoff-01 |
| Line and branch coverage of the bench | at least 90% | 100% and 100% at every level, three points excluded with reasons | signoff-01, CI |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30 and 20; scheduler 26 and 19; top 29 and 16 | signoff-01 |
| Scan chains flushed, routed netlists | every chain | 4 per level, the top's through all five partitions | sims-03 |
| Control outputs known after reset, four-state | every level | pass | sims-03 |
| Cells | about 113,000 | 112,576 from synthesis (slice 20,124, scheduler 15,591, top 16,489), 147,952 routed | route-08, route-09, fas_top-08 |

## Closed and open

Closed: the specification, interface specification, design review and
models; the RTL of every level, frozen; the twelve-run self-checking bench
with full line and branch coverage; constraints by level and mode; every
level through synthesis, scan, floorplan, power grid, placement, clock
tree, routing, fill and GDS; the top's scripted clock trunk, balanced
against the partitions' timing views; flat timing with extracted parasitics
at SS, TT and FF; the project's own checks of insertion, skew, hold-buffer
area, SLVT share, channels and the IR drop of both levels added; the
hand-off views (`make handoff`).

Open and weak, each with its figure in `runs/`:

- One `make signoff` from a clean checkout has not run. Its steps ran one
  by one this time, and the top's sign-off alone took 62 minutes on 14
  threads, 37 of them in its DRC.

- Thin margins that pass: the scheduler's IR drop is 0.468% of its 0.5%
  share, and hold at FF has 2 ps at the top and in the flat reading, on a
  scan input into a slice's first scan flop (fas_top-08, flat-02).
- The SRAM paths rest on the kit's typical-only views with a 10% derate,
  so every timing figure through an SRAM is an estimate.
- Mutants that survive at the scheduler and the top are listed in the
  design review with the reason we see for each. Those reasons come from
  reading the RTL and are not proved.
- The locked planned sizes (40,000, 38,000 and 28,000 cells) are about
  twice the requirements' estimates. The size check bounds from above
  at 1.5 times the plan, so it passes.
- The hand-off constraints take their port reference from a helper of the
  sign-off installation. The integration notes give the latencies for a
  chip without it.
- The IR figures take every M9 bundle as an ideal supply standing for the
  bumps. Flat timing has no crosstalk.

## Use

    make test        what CI runs (about 11 minutes, three jobs of four threads)
    make bench       the bench's twelve runs under Verilator
    make layout      every level from synthesis to GDS
    make signoff     layout, then the sign-off command at every level and our own checks
    make handoff     the views for chip integration, in build/handoff
    make flat-timing flat timing of the routed design (SS, TT and FF)
    make targets     the design targets that sign-off does not measure
    make picture     the layout pictures in runs/
    make scan-shift  scan shift through every chain of the placed netlists
    make reset-sim   four-state reset simulation of every level
    make model       the Murphi models (outside CI; needs rumur)

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in `tools/README.rst`. Open
tools do the rest: Verilator, OpenROAD, KLayout, Yosys, rumur and Python 3
with pytest. On 4 threads a level, `make layout` takes about 30 minutes and
the three sign-off runs about an hour.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, models, integration notes |
| `rtl/` | RTL, one module per file; `rtl/macros/` our SRAM models |
| `tb/` | the top-level bench; `tb/models/` a clock-gate cell model for our own runs |
| `model/` | reference model and its tests; Murphi models |
| `flow/` | constraints, and the layout scripts by level, with flat timing |
| `tools/` | everything that names the team's tools |
| `scripts/` | our own checks: floorplan, clock, design targets, scan shift, reset |
| `designs/`, `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, sign-off record and the layout pictures |
