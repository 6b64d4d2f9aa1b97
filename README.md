# Mevagissey-FAS

The frame aggregator and plane sprayer (FAS) of a fabric ingress chip, in
ASAP7 at 850 MHz. It takes four 200G host ports of 256-bit beats, packs
their packets into frames of 4 to 16 beats per destination, and sprays the
frames over eight 100G fabric planes with a sequence number per
destination, so the egress can restore order. It is built as a two-level
hierarchy: four copies of the slice partition (`fas_slice`), one scheduler
partition (`fas_sched`) and a top (`fas_top`) with the crossbar, the credit
intake and an AHB-Lite register slave.

![Placed top: four slices in a column at the west edge, the scheduler beside them, the crossbar column at the east edge](runs/fas_top.png)

The placed top (run fas_top-06), 353.1 x 382.9 um.

**Status: not signed off.** The RTL, the bench and the flow reach placement
at every level, and both partitions are routed to GDS with extracted timing
met at SS and FF. The top's clock trunk and routing, GDS, flat timing, IR
drop and the whole sign-off are not built yet. Figures below come from the
runs named beside them (records in `runs/`, bench runs by their `+test=`
name): bench and mutant figures from commit f9b5898, the placement runs
partitions-04 and fas_top-06 from commit 4f0ca87, and the routed partitions
(route-08) from commit a76b172.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Host beats a cycle, four ports at 0.919 (4-beat packets) | at least 3.67 | 3.676 | bench `test=workload` |
| Decisions a cycle, every slice backlogged | at least 1.0 | 1.000 | bench `test=workload` |
| Odd and mixed packet lengths, four ports | 3.676 offered | 3.676 | bench `test=lengths` |
| Descriptor to decision, uncontended | at most 11 cycles | 7 (asserted in the top's RTL) | every bench run |
| Setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 | slice +0.075, scheduler +0.038 ns routed and extracted; top +0.109 ns at placement, ideal clocks | route-08, fas_top-06 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | slice +0.009, scheduler +0.012 ns routed; top not timed | route-08 |
| Clock insertion, top pin to any flop or SRAM pin | at most 595 ps | partitions alone: slice 183 to 225 ps, scheduler 135 to 160 ps at SS; top trunk not built | route-08 |
| Skew, flat across both levels | at most 100 ps | not built (inside the slice 42 ps, over its 30 ps share) | route-08 |
| Hold buffers at each level | under 10% of cell area | slice 4.5%, scheduler 5.4%; top not built | route-08 |
| Channels between partitions | at most 10 um | 3.0 to 3.1 um in the slice column, 6.0 um to the scheduler | fas_top-06 |
| SLVT cells at each level | at most 35% | slice 0.0%, scheduler 9.1% at placement | partitions-04 |
| Static IR drop per rail | at most 3% (2.5% top, 0.5% each partition) | not run | |
| Partition utilization at the start | 56% | slice 55.99%, scheduler 55.96% | partitions-04 |
| Cells (synthesis) | slice about 20,000 | slice 20,124, scheduler 15,678, top 16,769 of its own | route-07, fas_top-06 |
| One slice netlist closes in all four placements | flat timing | not built | |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20; scheduler 27 of 30 and 19 of 20; top 29 of 30 and 16 of 20 (CI of f9b5898) | sign-off mutant check |
| Scan chains flushed, placed netlists | every chain | 4 per level, the top's through all five partitions | sims-01 |
| Control outputs known after reset, four-state | every level | pass | sims-02 |

## Closed and open

Closed: the interface specification and the specification with its sizing
from the Markov occupancy model; the design review table (R1 to R18); the
Murphi models of the scheduler protocol and the reference model; the RTL of
every level at full size with CONTEXTS 16; the twelve-run self-checking
bench; constraints by level and mode; synthesis, floorplan, power grid,
scan and placement of every level with timing met at placement; the
partitions' clock trees, routing and GDS; the scan shift and four-state
reset simulations.

Open: the top's clock trunk, routing and GDS and the partitions' routed
views at the top; the whole sign-off in both modes; flat timing across the
levels; the project's own checks of insertion, skew, hold-buffer area and
IR drop; the slice's tree (over its 200 ps and 30 ps shares); coverage;
RTL freeze. Open sign-off items stand in `signoff/pending`.

## Use

    make test        what CI runs (about 15 minutes, three jobs of four threads)
    make bench       the bench's twelve runs under Verilator
    make model       the Murphi models (outside CI; needs rumur)
    make picture     the layout picture above
    make scan-shift  scan shift through every chain of the placed netlists
    make reset-sim   four-state reset simulation of every level
    make -f tools/tools.mk gds-fas_slice   a partition to GDS (likewise fas_sched)

The project needs the machine's `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in `tools/README.rst`. Open
tools do the rest: Verilator, OpenROAD, Yosys, rumur and Python 3 with
pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, models, integration notes |
| `rtl/` | RTL, one module per file; `rtl/macros/` our SRAM models |
| `tb/` | the top-level bench; `tb/models/` a clock-gate cell model for our own runs |
| `model/` | reference model and its tests; Murphi models |
| `flow/` | constraints, and the floorplan, power, scan and placement scripts by level |
| `tools/` | everything that names the team's tools |
| `scripts/` | the floorplan check |
| `designs/`, `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records and the layout picture |
