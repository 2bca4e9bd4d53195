# Kestrel-TCE capture engine

The capture engine is the recording core of a 64-channel logic analyzer in
IHP SG13G2. It takes one 64-channel sample in every cycle of its 115 MHz
capture clock, turns every qualified change into a timestamped record, packs
the records into 256-bit lines in a pre- and post-trigger ring of twelve
512x64 SRAMs, and runs an eight-level trigger sequencer with pattern, range
and counter conditions on the same samples. A host configures, arms, stops
and reads it through a command stream and a readout stream at 100 MHz. The
block is one flat level, `capture_engine`, delivered in three revisions: the
base revision, a derated revision that can disable one failed stripe of
SRAMs, and a polarity revision with an active-low trigger output, made on the
base layout's spare cells with metal alone.

![Routed capture engine](doc/capture_engine_final.png)

The picture shows the routed base of run REL5 without its TopMetal1 supply
straps: the 3 by 4 field of SRAMs against the north edge with the bank logic
in the channels between each facing pair, and the logic in the west strip,
the south band and the east strip. The placed cells coloured by unit, with
the 23 spare-cell islands in red, are in
[doc/capture_engine_placed_units.png](doc/capture_engine_placed_units.png).

## Targets and results

All figures come from run REL5, `make -j3 signoff` on a clean checkout of
commit a77d449 (runs/README.rst lists every run). All three revisions are
signed off: sign-off gave SIGNOFF PASS for `capture_engine-base`,
`capture_engine-eco` and `capture_engine-polarity`.

| Target | Limit | Base | Derated | Polarity |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, func | met at 115 and 100 MHz | +0.980 ns | +0.941 ns | +0.900 ns |
| Hold, all corners | met | +0.072 ns | +0.072 ns | +0.072 ns |
| Setup and hold, shift mode | met | passed | passed | passed |
| Slew, load and fanout | within Liberty and SDC limits | none over | none over | none over |
| Global-routing overflow | none on any layer | 0 on Metal2 to Metal5 | 0 | 0 |
| SRAM pins reached | all | 4,176 of 4,176 | 4,176 of 4,176 | 4,176 of 4,176 |
| Detailed-routing violations, DRC, LVS | none | 0, clean, clean | 0, clean, clean | 0, clean, clean |
| Static IR drop per rail | 3% | VDD 0.119%, VSS 0.081% | VDD 0.119%, VSS 0.081% | VDD 0.119%, VSS 0.081% |
| Trigger-out latency | the same for every sample, at most 5 | 4 cycles | 4 cycles | 4 cycles at either level |
| Records per cycle, sustained | 1.0 | 1.0 | 1.0 | 1.0 |
| Placed cells | about 31,000 (plan corrected to 32,000) | 32,031 placed and 33,639 routed, 124 of them hold buffers | 33,719 routed | 33,639 routed |
| Spare cells, counted apart | about 1.5% of the standard-cell area | 572 cells, 9,642 um2 (1.41%) | the same | 20 used, 552 free |
| Standard-cell area, routed with spares | | 682,296 um2 | 683,212 um2 | 682,296 um2 |
| Cells after synthesis | at most 62,000 | 25,529 | 25,620 | 25,581 |
| Die area | 4,671,000 to 4,672,000 um2 | 4,671,800 um2 (3,044.16 x 1,534.68 um) | the same | the same |
| Starting utilization | 52% | 52.2% | the same outline | the same outline |
| Core aspect ratio | 2.0 | 2.00 (3,024.00 x 1,512.00 um) | the same | the same |
| Change on the routed base | derated: at most 250 cells added or moved; polarity: metal only | | 118 added, 38 removed, none resized or moved | no cell changed; Metal1 to Metal3, Via1 and Via2 only |
| Power, workload at typical corner | | 37.7 mW | 37.7 mW | 37.7 mW |

The routed cell counts leave out fill and decap cells, and the placed and
routed counts leave out the spare cells, which the spare row gives. The
placed count has 1,031 cells more than the first estimate of 31,000, with the
fewest pattern comparators that the requirements allow (six). The plan gives
the count by unit and corrects the planned size to 32,000. The utilization is
that of the floorplan and scan check in `make ci` on a clean checkout of
commit bde4108, macros and synthesized cells with their scan flops over the
core at the start of placement, and the outline has been fixed since the RTL
froze. The derated and polarity revisions keep the base outline and pins
(sign-off's frozen check). The IR figures rest on the kit's typical SRAM
view, and the power that drives them on a workload run without cell delays.

## Release 1.1

Release 1.1 is commit a77d449. It adds 23 islands of spare cells to the base
layout (plan, Spare cells), closes the rows with decap cells, rebuilds the
derated revision on the new base, and adds the polarity revision, whose
trigger-polarity bit is built from 20 spares with Metal1 to Metal3 alone.
On a clean checkout of it, run REL5 rebuilt all three revisions with
`make -j3 signoff`, which recorded their figures in runs/signoff.csv, and then
passed the release bars of sign-off for all three with `make -j3 release`:

    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS capture_engine-polarity: 32 passed; not applicable: levels, faults

The sign-off part took 40 minutes and the release part 45, on 5 threads for
each of three jobs. The release bars held every recorded figure of the three
revisions within their margins. At a release of this size sign-off leaves out
the kit's extra DRC rules and notes that the DRC deck did not check metal
density and treats the SRAMs as black boxes. The commits after a77d449 change
only the CI script, the README, the run records and runs/signoff.csv, which
holds the figures that REL5 recorded.

## Release 1.0

Release 1.0 is commit fbfb579, with the base and derated revisions. On a
clean checkout of it, run REL4 rebuilt both with `make -j2 signoff` and
passed the release bars of both with `make -j2 release`. Run R10 built it
again from that commit on this machine with the same layout.

## Status

Closed:

- Specification (doc/interface.rst, doc/plan.rst), integration notes for all
  three revisions (doc/integration.rst) and the design review table
  (doc/design_review.rst, with the findings on release 1.1). The interface
  fixes what a host reset does to a `STOP` in flight, the host edge at which
  `command_ready` rises after a reset, and for the polarity revision the edge
  at which a write of bit 14 reaches the pin, the read-back and the reset
  rule.
- RTL of every unit, with six pattern comparators, frozen at commit 1577f27.
  The outline is fixed at a core of 3,024.00 x 1,512.00 um and a die of
  3,044.16 x 1,534.68 um (4.6718 mm2).
- Reference model and self-checking bench: nine runs, mutants 29 of 30 (bar
  26) and 19 of 20 in control logic, coverage 99.6% of lines and 97.9% of
  branches, all in CI.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  (eight chains), placement with shared SRAM ties and spare-cell islands,
  clock trees with the SRAMs clocked early and the port registers held at
  the mean latency, hold repair by endpoint class at global routing (plan,
  Hold margins), routing, decap and fill, and GDS.
- Spare cells: 23 islands of the design's own gate mix, in the west region,
  the channels, every 400 um along the south band and in the east strip, with
  the spare flops in the scan chains. The floorplan and scan check holds
  them by region, with the chain lengths, and the scan shift simulations run
  through them.
- The derated revision: RTL and bench changes as patches (eco/), a scripted
  change on the routed base layout, its change report against the limit, its
  equivalence proof, and the derated bench, scan shift and reset simulations
  on the changed netlist.
- The polarity revision: RTL and bench changes as patches (eco/polarity/), a
  mapping of the netlist difference onto spare cells only, which refuses a
  change that needs a type with no free spare, a scripted stage that rewires
  the spares and routes only the changed nets on Metal1 to Metal3, its change
  report (spares by type and island, nets routed again, layers changed), its
  equivalence proof and its bench, scan shift and reset simulations on the
  changed netlist. Sign-off holds Metal4 and above, the cells, pins, outline
  and clock tree of the base.
- The hand-off views of all three revisions (`make views`, below), with the
  LEF and Liberty of each released in views/ and held to the rebuilt ones by
  sign-off.
- The project's own checks: scan shift through all eight chains and
  four-state reset simulations of the synthesized, placed and changed
  netlists, the floorplan and scan check, both change reports, the spare
  mapping, the reach of a spare buffer and the worst-path excerpt with their
  bad cases, overflow and SRAM pins by layer, clock skew and insertion delay,
  and the 16.8-million-cycle overflow run. All pass in run REL5.
- Decap: the kit's decap cells pass the kit's Metal1 rules beside every cell
  of the design (runs/decap.rst), and the block now carries 152,544 of them.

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
- The two host reset stages of the polarity revision are spare scan flops
  and stay in their scan chain, while the base keeps its synchronizers out of
  the chains. Sign-off's crossing check passes with them.
- The project's own equivalence job of the derated revision passed on a base
  whose clock-tree stage had moved a gated leaf above its clock gate, which
  sign-off's checks caught (runs/spares.rst). Why that job missed it was not
  traced.
- The stripe select logic is not fenced into its channel, although the
  floorplan script means to fence it there: the name pattern does not match
  the escaped names. The layouts were built and signed off that way, and the
  spare islands beside the select logic are placed from where it lies.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench with coverage and mutants, synthesis, the flow through
placement, the equivalence proof of the placed netlist, the early sign-off,
the floorplan and scan check with its bad cases, the scan shift and reset
simulations, the reach of a spare buffer with its bad case, and the sign-off
bench runs of the polarity revision. It took 2 minutes 42 seconds on 4
threads on a clean checkout of commit 070b3c0, with an empty `HOME`.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell counts by unit |
| `make place` | floorplan, power grid, scan, placement with the spare islands |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees, global and detailed routing, decap and fill, GDS |
| `make signoff` | every stage of all three revisions, their views, the project's own checks and the whole sign-off of each, recorded in runs/signoff.csv |
| `make release` | the release bars of sign-off for all three revisions |
| `make views`, `make views-base`, `make views-eco`, `make views-polarity` | the hand-off views, into build/capture_engine/views/ |
| `make release-views` | copies the rebuilt LEF and Liberty into views/ |
| `make eco-layout`, `make eco-changes`, `make eco-signoff` | the derated revision on the routed layout, its change report and its sign-off |
| `make eco-equiv`, `make eco-gatesim`, `make eco-scan-sim`, `make eco-xcheck` | the derated revision's own checks |
| `make polarity-map`, `make polarity-layout`, `make polarity-changes`, `make polarity-signoff` | the polarity change mapped onto spares, made on the routed layout, its change report and its sign-off |
| `make polarity-equiv`, `make polarity-gatesim`, `make polarity-scan-sim`, `make polarity-xcheck`, `make polarity-bench` | the polarity revision's own checks |
| `make spare-reach`, `make decap-drc` | the reach of a spare buffer, decap cells against the kit's Metal1 rules |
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
build/capture_engine/views/base, build/capture_engine/views/eco and
build/capture_engine/views/polarity:

| View | Files |
|---|---|
| Layout | `capture_engine.gds` |
| Netlist | `capture_engine.v` |
| Abstract | `capture_engine.lef`, pins and obstructions on Metal1 to Metal5, supply pins on TopMetal1 |
| Timing | `capture_engine_slow.lib`, `_typ.lib`, `_fast.lib`, each written with only its corner loaded |
| Parasitics | `capture_engine_slow.spef`, `_typ.spef`, `_fast.spef` |
| Constraints | `capture_engine_func.sdc`, `capture_engine_shift.sdc`, readable without the sign-off helper |
| Reports | `reports/timing_{func,shift}_{slow,fast}.txt` |

The LEF and Liberty files of all three revisions are committed in
views/base, views/eco and views/polarity, and the doc/integration.rst notes
tell the chip team how to use them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, spare islands, placement, clock tree, routing, finishing, view, derated-change and polarity-change stages |
| `scripts/` | pictures, reports and helpers of the stages |
| `tools/` | everything that names the team's tools |
| `tests/` | scan shift and reset simulations, bad-input cases, the long overflow run |
| `eco/` | the derated revision's RTL and bench changes as patches, its change report; in eco/polarity/ the same for the polarity revision, with its spare mapping |
| `views/` | released LEF and Liberty of all three revisions, generated by `make release-views` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table and run records |
