# Kestrel-TCE capture engine

The capture engine is the recording core of a 64-channel logic analyzer in
IHP SG13G2. It takes one 64-channel sample in every cycle of its 115 MHz
capture clock, turns every qualified change into a timestamped record, packs
the records into 256-bit lines in a pre- and post-trigger ring of twelve
512x64 SRAMs, and runs an eight-level trigger sequencer with pattern, range
and counter conditions on the same samples. A host configures, arms, stops
and reads it through a command stream and a readout stream at 100 MHz. The
block is one flat level, `capture_engine`.

![Routed capture engine](doc/capture_engine_final.png)

The picture shows the routed block of run REL2 without its TopMetal1 supply
straps: the 3 by 4 field of SRAMs against the north edge with the bank logic
in the channels between each facing pair, and the logic in the west strip,
the south band and the east strip.

## Targets and results

All figures come from run REL2, `make signoff` on a clean checkout of commit
21f284c (runs/README.rst lists every run). The block is **not signed off**:
the whole sign-off is open on the slew of 18 SRAM input pins (below).

| Target | Limit | Result |
|---|---|---|
| Setup, slow corner, 5% OCV, func | met at 115 and 100 MHz | +1.204 ns (worst of both clocks, sign-off slack) |
| Hold, slow and fast corners | met | +0.159 ns |
| Setup and hold, shift mode | met | passed |
| Global-routing overflow | none on any layer | 0 on Metal2 to Metal5 |
| SRAM pins reached | all | 4,176 of 4,176 |
| Detailed-routing violations | none | 0 |
| Trigger-out latency | the same for every sample, at most 5 | 4 cycles (min 4, max 4) |
| Records per cycle, sustained | 1.0 | 1.0 |
| Static IR drop per rail | 3% | VDD 0.03%, VSS 0.08% |
| Slew, load and fanout | within Liberty and SDC limits | **18 SRAM `A_DIN` pins over their slew limit** |
| Placed cells | about 31,000 | 34,344 after placement, 41,455 routed (5,557 of them hold buffers) |
| Cells after synthesis | at most 62,000 | 25,541 |
| Utilization at the start | 52% | 52.0% of a 3,024 x 1,512 um core |

The routed cell count excludes fill. The IR figures rest on the kit's
typical SRAM view, and the power that drives them on a workload run without
cell delays.

## Status

Closed:

- Specification (doc/interface.rst, doc/plan.rst), integration notes and the
  design review table (doc/design_review.rst), with the second review's cases.
- RTL of every unit, with six pattern comparators, frozen at commit 1577f27.
  The outline is fixed at a core of 3,024.00 x 1,512.00 um and a die of
  3,044.16 x 1,534.68 um (4.6718 mm2).
- Reference model and self-checking bench: nine runs, mutants 27 of 30 (bar
  26) and 18 of 20 in control logic, coverage 99.6% of lines and 98.2% of
  branches, all in CI.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  (eight chains), placement, clock trees with the SRAMs clocked early,
  routing, fill, GDS and the timing views.
- The project's own checks: scan shift through all eight chains, four-state
  reset simulation of the synthesized and placed netlists, the floorplan and
  scan check with its bad case, overflow and SRAM pins by layer, clock skew
  and insertion delay. All pass in run REL2.
- The derated (stripe-disable) revision's RTL and bench changes as patches
  (eco/), tested on the RTL: twelve runs pass.
- The derated revision's stage on the routed layout and its equivalence job
  (`make eco-layout eco-equiv`).

Open:

- 18 `A_DIN` pins of the stripe 0 macros exceed their slew limit (worst
  2.333 ns against 0.595 ns at the slow corner). Hold repair at global route
  buffers 5,557 endpoints for a 0.25 ns margin, and the buffers beside the
  write-data nets slow them. This is listed in signoff/pending.
- The kit's extra DRC rules are left out of sign-off, as a release of over
  10,000 cells leaves them out. On this die they ran for over 50 minutes
  beside the main deck and were stopped.
- The derated revision's sign-off record. Its scripted change on the routed
  base of 21f284c (`make eco-layout`) added 137 cells and removed 38, moved
  none, and was proved equal to the patched RTL. Its whole sign-off
  (`-D revision=eco`, run without `--record`) passed 29 checks, setup
  +0.064 ns and hold +0.160 ns included, left electrical open on the base's
  slew misses, and failed the record check because runs/signoff.csv has no
  row for it yet.
- The delta-overflow test takes 16.8 million cycles (about four minutes), so
  it runs in `make signoff` and not among the sign-off bench runs.
- Five surviving mutants that no specified behaviour shows (runs/mutants.rst).
- The placed design holds about 3,300 cells more than the planned 31,000 with
  the fewest comparators allowed, and hold repair adds 5,557 more; the plan
  gives the reasons.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench with coverage and mutants, synthesis, the flow through
placement, the equivalence proof of the placed netlist, the early sign-off,
the floorplan and scan check with its bad case, and the scan shift and reset
simulations. It took 11 minutes on 4 threads beside other runs.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell counts by unit |
| `make place` | floorplan, power grid, scan, placement |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees, global and detailed routing, fill, GDS |
| `make signoff` | every stage, the whole sign-off and the project's own checks |
| `make overflow` | the long delta-overflow run |
| `make eco-layout`, `make eco-equiv`, `make eco-signoff` | the derated revision on the routed layout |

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys,
Verilator and KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and the team's
synthesis, layout, simulation and equivalence tools, whose versions and use
are in [tools/README.rst](tools/README.rst). Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing stages |
| `tools/` | everything that names the team's tools |
| `tests/` | scan shift and reset simulations, bad-input cases, the long overflow run |
| `eco/` | the derated revision's RTL and bench changes as patches |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table and run records |
