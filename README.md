# Kestrel-TCE capture engine

The capture engine is the recording core of a 64-channel logic analyzer in
IHP SG13G2. It takes one 64-channel sample in every cycle of its 115 MHz
capture clock, turns every qualified change into a timestamped record, packs
the records into 256-bit lines in a pre- and post-trigger ring of twelve
512x64 SRAMs, and runs an eight-level trigger sequencer with pattern, range
and counter conditions on the same samples. A host configures, arms, stops
and reads it through a command stream and a readout stream at 100 MHz. The
block is one flat level, `capture_engine`, delivered as a base revision and a
derated revision that can disable one failed stripe of SRAMs.

![Routed capture engine](doc/capture_engine_final.png)

The picture shows the routed block of run REL3 without its TopMetal1 supply
straps: the 3 by 4 field of SRAMs against the north edge with the bank logic
in the channels between each facing pair, and the logic in the west strip,
the south band and the east strip. The placed cells coloured by unit are in
[doc/capture_engine_placed_units.png](doc/capture_engine_placed_units.png).

## Targets and results

All figures come from run REL3, `make signoff` on a clean checkout of commit
91690d7 (runs/README.rst lists every run). Both revisions are signed off:
sign-off gave SIGNOFF PASS for `capture_engine-base` and for
`capture_engine-eco`.

| Target | Limit | Base | Derated |
|---|---|---|---|
| Setup, slow corner, 5% OCV, func | met at 115 and 100 MHz | +1.153 ns | +1.017 ns |
| Hold, all corners | met | +0.070 ns | +0.070 ns |
| Setup and hold, shift mode | met | passed | passed |
| Slew, load and fanout | within Liberty and SDC limits | none over | none over |
| Global-routing overflow | none on any layer | 0 on Metal2 to Metal5 | 0 |
| SRAM pins reached | all | 4,176 of 4,176 | 4,176 of 4,176 |
| Detailed-routing violations, DRC, LVS | none | 0, clean, clean | 0, clean, clean |
| Static IR drop per rail | 3% | VDD 0.041%, VSS 0.097% | VDD 0.041%, VSS 0.099% |
| Trigger-out latency | the same for every sample, at most 5 | 4 cycles | 4 cycles |
| Records per cycle, sustained | 1.0 | 1.0 | 1.0 |
| Placed cells | about 31,000 (plan corrected to 32,000) | 32,010 placed, 33,777 routed, 219 of them hold buffers | 33,886 routed, 219 of them hold buffers |
| Standard-cell area, routed | | 673,950 um2 | 675,323 um2 |
| Cells after synthesis | at most 62,000 | 25,529 | 25,620 |
| Die area | 4,671,000 to 4,672,000 um2 | 4,671,800 um2 (3,044.16 x 1,534.68 um) | the same |
| Change on the routed base | at most 250 cells added or moved | | 147 added, 38 removed, none resized or moved |
| Power, workload at typical corner | | 37.4 mW | 37.4 mW |

The routed cell count leaves out fill. The placed count has 1,010 cells more
than the first estimate of 31,000, with the fewest pattern comparators that
the requirements allow (six). The plan gives the count by unit and corrects
the planned size to 32,000. The IR figures rest on the kit's typical SRAM
view, and the power that drives them on a workload run without cell delays.

## Release 1.0

Release 1.0 is commit fbfb579. On a clean checkout of it, run REL4 rebuilt
both revisions with `make -j2 signoff` (SIGNOFF PASS for both, with the same
figures as REL3 in runs/signoff.csv) and then passed the release bars of
sign-off for both with `make -j2 release`:

    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults

The whole run took 61 minutes on 8 threads for each of two jobs. At a release
of this size sign-off leaves out the kit's extra DRC rules and notes that the
DRC deck did not check metal density and treats the SRAMs as black boxes.

## Status

Closed:

- Specification (doc/interface.rst, doc/plan.rst), integration notes for both
  revisions (doc/integration.rst) and the design review table
  (doc/design_review.rst). The interface fixes what a host reset does to a
  `STOP` in flight and the host edge at which `command_ready` rises after a
  reset.
- RTL of every unit, with six pattern comparators, frozen at commit 1577f27.
  The outline is fixed at a core of 3,024.00 x 1,512.00 um and a die of
  3,044.16 x 1,534.68 um (4.6718 mm2).
- Reference model and self-checking bench: nine runs, mutants 29 of 30 (bar
  26) and 19 of 20 in control logic, coverage 99.6% of lines and 97.9% of
  branches, all in CI.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  (eight chains), placement with shared SRAM ties, clock trees with the SRAMs
  clocked early and the port registers held at the mean latency, hold repair
  by endpoint class at global routing (plan, Hold margins), routing, fill and
  GDS.
- The derated revision: RTL and bench changes as patches (eco/), a scripted
  change on the routed base layout, its change report against the limit, its
  equivalence proof, and the derated bench, scan shift and reset simulations
  on the changed netlist.
- The hand-off views of both revisions (`make views`, below), with the LEF
  and Liberty of each released in views/ and held to the rebuilt ones by
  sign-off.
- The project's own checks: scan shift through all eight chains and
  four-state reset simulations of the synthesized, placed and changed
  netlists, the floorplan and scan check, the change report and the
  worst-path excerpt with their bad cases, overflow and SRAM pins by layer,
  clock skew and insertion delay, and the 16.8-million-cycle overflow run.
  All pass in run REL3.

Open:

- The kit's extra DRC rules are left out of sign-off, as a release of over
  10,000 cells leaves them out. On this die they ran for over 50 minutes
  beside the main deck and were stopped.
- Sign-off's DRC did not check metal density, and it checks the SRAMs as
  black boxes, as its notes in every run say. No fill of our own is drawn
  for density.
- One mutant survives in all modules and one in control logic. Both are
  argued equivalent in runs/mutants.rst.
- The delta-overflow test takes 16.8 million cycles (about four minutes), so
  it runs in `make signoff` and not among the sign-off bench runs.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench with coverage and mutants, synthesis, the flow through
placement, the equivalence proof of the placed netlist, the early sign-off,
the floorplan and scan check with its bad case, and the scan shift and reset
simulations. It took 4 minutes 12 seconds on 4 threads on a clean checkout of
commit fbfb579.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell counts by unit |
| `make place` | floorplan, power grid, scan, placement |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees, global and detailed routing, fill, GDS |
| `make signoff` | every stage of both revisions, their views, the project's own checks and the whole sign-off of both revisions, recorded in runs/signoff.csv |
| `make release` | the release bars of sign-off for both revisions |
| `make views`, `make views-base`, `make views-eco` | the hand-off views, into build/capture_engine/views/ |
| `make release-views` | copies the rebuilt LEF and Liberty into views/ |
| `make eco-layout`, `make eco-changes`, `make eco-signoff` | the derated revision on the routed layout, its change report and its sign-off |
| `make eco-equiv`, `make eco-gatesim`, `make eco-scan-sim`, `make eco-xcheck` | the derated revision's own checks |
| `make overflow` | the long delta-overflow run |
| `make hold-classes`, `make cell-table` | hold slack and loss by endpoint class, cells and area by unit |
| `make picture`, `make unit-picture`, `make worst-paths` | layout pictures and the worst-path excerpt of a sign-off run |

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys,
Verilator and KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and
the team's synthesis, layout, simulation and equivalence tools, whose
versions and use are in [tools/README.rst](tools/README.rst). Build output
goes to `build/`.

## Hand-off views

`make views` builds these for each revision, in
build/capture_engine/views/base and build/capture_engine/views/eco:

| View | Files |
|---|---|
| Layout | `capture_engine.gds` |
| Netlist | `capture_engine.v` |
| Abstract | `capture_engine.lef`, pins and obstructions on Metal1 to Metal5, supply pins on TopMetal1 |
| Timing | `capture_engine_slow.lib`, `_typ.lib`, `_fast.lib`, each written with only its corner loaded |
| Parasitics | `capture_engine_slow.spef`, `_typ.spef`, `_fast.spef` |
| Constraints | `capture_engine_func.sdc`, `capture_engine_shift.sdc`, readable without the sign-off helper |
| Reports | `reports/timing_{func,shift}_{slow,fast}.txt` |

The LEF and Liberty files of both revisions are committed in views/base and
views/eco, and the doc/integration.rst notes tell the chip team how to use
them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing, view and derated-change stages |
| `scripts/` | pictures, reports and helpers of the stages |
| `tools/` | everything that names the team's tools |
| `tests/` | scan shift and reset simulations, bad-input cases, the long overflow run |
| `eco/` | the derated revision's RTL and bench changes as patches, its change report |
| `views/` | released LEF and Liberty of both revisions, generated by `make release-views` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table and run records |
