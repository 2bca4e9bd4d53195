# Kestrel-TCE capture engine

The capture engine is the recording core of a 64-channel logic analyzer in
IHP SG13G2. It takes one 64-channel sample in every cycle of its 115 MHz
capture clock, turns every qualified change into a timestamped record, packs
the records into 256-bit lines in a pre- and post-trigger ring of twelve
512x64 SRAMs, and runs an eight-level trigger sequencer with pattern, range
and counter conditions on the same samples. A host configures, arms, stops
and reads it through a command stream and a readout stream at 100 MHz. The
block is one flat level, `capture_engine`.

![Placed capture engine](doc/capture_engine_place.png)

The picture shows the placed design of run P6-CI: the 3 by 4 field of SRAMs
against the north edge, the logic in the west strip, the south band and the
east strip, and the TopMetal1 supply straps.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, capture_clk, slow corner | met | placed: see the status below | P6-CI |
| Setup, host_clk, slow corner | met | placed: +1.648 ns | P6-CI |
| Hold, both corners | met | not measured on a routed layout yet | |
| Global-routing overflow | none on any layer | not run on a committed flow yet | |
| SRAM pins reached | all | not run on a committed flow yet | |
| Trigger-out latency | same for every sample, at most 5 | 4 cycles (min 4, max 4) | BENCH-84361ef |
| Records per cycle, sustained | 1.0 | 1.0 | BENCH-84361ef |
| Static IR drop per rail | 3% | not run yet | |
| Placed cells | about 31,000 | 33,118 with six pattern comparators | P6 |
| Cells, sign-off bound | at most 62,000 | 24,540 after synthesis | P6-CI |

Runs are listed in [runs/README.rst](runs/README.rst). BENCH-84361ef is
`make bench` at commit 84361ef. P6-CI is a clean checkout of commit 31e41d3
run as CI runs it. The block is **not signed off**: no whole sign-off run has
been made yet.

## Status

Closed:

- Specification (doc/interface.rst, doc/plan.rst), integration notes and the
  design review table (doc/design_review.rst).
- RTL of every unit, with six pattern comparators.
- Reference model and self-checking testbench: nine runs pass, mutants 27 of
  30 (bar 26) and 18 of 20 in control logic, coverage 99.6% of lines and
  98.2% of branches.
- Constraints for the `func` and `shift` modes, with every crossing bounded.
- Synthesis, floorplan, power grid, scan insertion of eight chains,
  placement, the equivalence proof of the placed netlist, the early sign-off,
  the floorplan and scan check, the scan shift simulation and the four-state
  reset simulation, all in CI.

Open:

- Placed setup slack of `capture_clk` is -0.545 ns in the committed flow,
  outside the 5% aim (-0.43 ns), because the placement stage does not repair
  timing yet.
- Clock trees, routing, GDS and the whole sign-off run.
- The derated (stripe-disable) revision.
- The delta-overflow test takes 16.8 million cycles (about four minutes), so
  it runs in `make signoff` and not among the sign-off bench runs.
- Five surviving mutants that no specified behaviour shows (runs/mutants.rst).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench with mutants, synthesis, the flow through placement, the
equivalence proof of the placed netlist, the early sign-off, the floorplan and
scan check with its bad case, and the scan shift and reset simulations. It
takes about 10 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell counts by unit |
| `make place` | floorplan, power grid, scan, placement |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees, global and detailed routing, fill, GDS |
| `make signoff` | every stage, the whole sign-off and the project's own checks |
| `make overflow` | the long delta-overflow run |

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table and run records |
