# Kestrel-TCE capture engine

The capture engine is the recording core of a 64-channel logic analyzer in
IHP SG13G2. It takes one 64-channel sample in every cycle of its capture
clock, turns every qualified change into a timestamped record, packs the
records into 256-bit lines in a pre- and post-trigger ring of twelve 512x64
SRAMs, and runs an eight-level trigger sequencer with pattern, range and
counter conditions on the same samples. A host configures, arms, stops and
reads it through a command stream and a readout stream at 100 MHz. The block
is one flat level, `capture_engine`, with one base layout in two speed
grades: the standard grade runs the capture clock at 115 MHz and the fast
grade at 150 MHz. Two more revisions are made on the base layout as
standard-grade parts: a derated revision that can disable one failed stripe
of SRAMs, and a polarity revision with an active-low trigger output, made on
the base layout's spare cells with metal alone.

![Routed capture engine](doc/capture_engine_final.png)

The picture shows the routed base of run REL10 without its TopMetal1 supply
straps: the 3 by 4 field of SRAMs against the north edge with the bank logic
in the channels between each facing pair, and the logic in the west strip,
the south band and the east strip. The placed cells coloured by unit, with
the 23 spare-cell islands in red, are in
[doc/capture_engine_placed_units.png](doc/capture_engine_placed_units.png).

## Targets and results

All figures come from run REL10, `make -j3 signoff THREADS=4` on a clean checkout of
commit 3705404 (runs/README.rst lists every run, and runs/release-2.0.rst
compares it with release 1.1). Sign-off gave SIGNOFF PASS for
`capture_engine_fast`, `capture_engine-base`, `capture_engine-eco` and
`capture_engine-polarity`.

| Target | Limit | Base, 115 MHz | Fast grade, 150 MHz | Derated | Polarity |
|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV, func | met at the grade's capture clock and at 100 MHz | +2.062 ns | +0.155 ns | +2.062 ns | +0.722 ns |
| Hold, all corners | met | +0.064 ns | +0.064 ns | +0.064 ns | +0.064 ns |
| Setup and hold, shift mode | met | passed | passed | passed | passed |
| Slew, load and fanout | within Liberty and SDC limits | none over | none over | none over | none over |
| Global-routing overflow | none on any layer | 0 on Metal2 to Metal5 | the base's | 0 | 0 |
| SRAM pins reached | all | 4,176 of 4,176 | the base's | 4,176 of 4,176 | 4,176 of 4,176 |
| Detailed-routing violations, DRC, LVS | none | 0, clean, clean | the base's | 0, clean, clean | 0, clean, clean |
| Static IR drop per rail | 3% | VDD 0.130%, VSS 0.064% | VDD 0.168%, VSS 0.083% | VDD 0.130%, VSS 0.064% | VDD 0.130%, VSS 0.064% |
| Trigger-out latency | the same for every sample, at most 5 | 4 cycles | 4 cycles | 4 cycles | 4 cycles at either level |
| Records per cycle, sustained | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Placed cells | about 31,000 (plan corrected to 32,000) | 33,204 placed and 36,104 routed, 339 of them hold buffers | the base's | 36,235 routed | 36,104 routed |
| Spare cells, counted apart | about 1.5% of the standard-cell area | 574 cells, 9,769 um2 (1.29%) | the base's | the same | 28 used, 546 free |
| Standard-cell area, routed with spares | | 755,413 um2 | the base's | 757,084 um2 | 755,413 um2 |
| Cells after synthesis | at most 62,000 | 26,372 | the base's | 26,520 | 26,409 |
| Die area | 4,671,000 to 4,672,000 um2 | 4,671,811 um2 (3,044.16 x 1,534.68 um) | the same | the same | the same |
| Starting utilization | 52% | 52.2% at RTL freeze, 53.0% with the 2.0 RTL | the base's | the same outline | the same outline |
| Core aspect ratio | 2.0 | 2.00 (3,024.00 x 1,512.00 um) | the same | the same | the same |
| Change on the routed base | derated: at most 250 cells added or moved; polarity: metal only | | | 197 added, 66 removed, none resized or moved (sign-off's count: 196 added) | no cell changed; Metal1 to Metal3, Via1 and Via2 only |
| Power, workload at typical corner | | 41.6 mW | 52.3 mW | 41.7 mW | 41.6 mW |
| Capture clock insertion, mean at slow corner | no longer than release 1.1's (2.52 ns) | 2.37 ns | the base's | 2.38 ns | 2.38 ns |

The routed cell counts leave out fill and decap cells, and the placed and
routed counts leave out the spare cells, which the spare row gives. The placed
count is 1,204 cells over the plan's corrected 32,000: the 2.0 RTL's
configuration bus stage and the units' strobe and data registers add about
850 synthesized cells, and the reset tree (plan, Clock trees) about 530 more
than the chain of repair buffers that it replaced. The outline has been fixed
since the RTL froze at release 1.0, whose netlist gave a starting utilization
of 52.2%, and the 2.0 netlist starts at 53.0% of the same core (floorplan and
scan check in `make ci`). The derated and polarity revisions keep the base
outline and pins (sign-off's frozen check) and are signed off at 115 MHz. The
IR figures rest on the kit's typical SRAM view, and the power that drives them
on a workload run without cell delays.

## Release 2.0

Release 2.0 is commit 3705404. It closes the base layout at 150 MHz and signs
it off as both grades: the configuration bus is registered once more in the
west region and moves as one word, the counters' reached flags compare with a
registered limit less one, the capture reset is distributed by a tree of its
own, the SRAMs are clocked 1.2 ns ahead from taps above their read registers,
the stripe select logic is fenced into its channel by a pattern that matches,
and every estimate and extraction of the flow carries sign-off's corner
capacitance. The derated and polarity changes were redone on the 2.0 RTL and
made again on the new base. On a clean checkout of it, run REL10 rebuilt
everything with `make -j3 signoff THREADS=4`, which recorded the figures in
runs/signoff.csv, and then passed the release bars of all four with
`make -j3 release THREADS=4`:

    SIGNOFF PASS capture_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-polarity: 32 passed; not applicable: levels, faults
    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults

The sign-off part took 1 h 28 min and the release part 1 h 23 min, with at
most three sign-offs at once (runs/signoff-rel10.rst, which also records the
release runs REL6 to REL9 that failed or were stopped, and why). The commits
after 3705404 change only the README, the run records, the
documents and runs/signoff.csv, which holds the figures that REL10 recorded.

## Release 1.1

Release 1.1 is commit a77d449, with spare cells in the base layout and the
polarity revision. On a clean checkout of it, run REL5 rebuilt its three
revisions with `make -j3 signoff` and passed the release bars of all three
with `make -j3 release` (runs/signoff-rel5.rst). It signs off at 115 MHz only.

## Release 1.0

Release 1.0 is commit fbfb579, with the base and derated revisions. On a
clean checkout of it, run REL4 rebuilt both with `make -j2 signoff` and
passed the release bars of both with `make -j2 release`. Run R10 built it
again from that commit on this machine with the same layout.

## Status

Closed:

- Specification (doc/interface.rst, doc/plan.rst), integration notes for
  both grades and all three revisions (doc/integration.rst) and the design
  review table (doc/design_review.rst, with the findings on releases 1.1 and
  2.0). The interface gives the speed grades and says that nothing at the
  ports changed in release 2.0. The plan derives the SRAM clock advance for
  150 MHz from the macro's slow-corner tables.
- RTL of every unit, with six pattern comparators, frozen at commit 1577f27
  and reworked for 150 MHz in release 2.0 (commit cb8e8d3), each change
  citing its trial path (runs/trial-150.rst).
- Reference model and self-checking bench, locked with the limits, and the
  command order bench beside them, which sends write after write, read after
  write and arm after write back to back at each grade's clock ratio
  (runs/command-order.rst), in both grades and, with each revision's patched
  model, in the derated and polarity revisions. Mutants 29 of 30 and 20 of 20
  in control logic, coverage 99.6% of lines and 98.5% of branches, all in CI,
  with the bench at 6.666 ns too.
- Constraints for `func` with the capture period as a variable of the mode,
  and `shift`; synthesis, floorplan with fences that the floorplan check holds
  to their patterns, power grid, scan (eight chains), placement with shared
  SRAM ties and spare-cell islands, the capture reset tree, clock trees with
  the SRAMs clocked early above their read registers and the port registers
  held at the mean latency at both corners, hold repair by endpoint class,
  routing, decap and fill, and GDS.
- The base layout closed at 150 MHz and signed off as both grades, with hold
  met at both corners and the port budgets met at 150 MHz.
- The derated and polarity revisions on the 2.0 base, each with its change
  report, equivalence proof, bench, scan shift and reset simulations, and
  sign-off at 115 MHz. The polarity change keeps the base wires of the one
  tapped net that runs above Metal3 and adds a branch below it
  (runs/polarity-2.0.rst).
- Findings on release 1.1: the delay cell on `trigger_out` came from hold
  repair of the output class and is gone (runs/trigger-out-hold.rst), and
  the derated revision's equivalence job missed a lost clock gate because the
  derated stage's patch repairs clock pins and the base job read the placed
  netlist; `make equiv-routed` now proves the routed base, and both jobs are
  shown to refuse the fault (runs/eco-equiv-gate.rst).
- The hand-off views of all three revisions and the fast grade's constraints
  and reports (`make views`), with the LEF and Liberty of each released in
  views/ and held to the rebuilt ones by sign-off.
- The project's own checks: scan shift through all eight chains and
  four-state reset simulations of the synthesized, placed and changed
  netlists, the floorplan and scan check, the command order bad cases, both
  change reports, the spare mapping, the reach of a spare buffer, the routed
  equivalence job and the worst-path excerpt with their bad cases, overflow
  and SRAM pins by layer, clock skew and insertion delay, and the
  16.8-million-cycle overflow run. All pass in run REL10.

Open:

- A trunk for each region of the capture tree, which the plan asks for, is
  not built. Run T3 built one and the tree builder then left the gated
  branches unbalanced (skew 0.99 ns), so the single tree stayed; its
  insertion delay is no longer than release 1.1's (runs/trial-150.rst).
- The kit's extra DRC rules are left out of sign-off, as a release of over
  10,000 cells leaves them out. On this die they ran for over 50 minutes
  beside the main deck and were stopped.
- Sign-off's DRC did not check metal density, and it checks the SRAMs as
  black boxes, as its notes in every run say. No fill of our own is drawn
  for density.
- At the release bars sign-off counts the locked bench alone, which leaves
  alive the three mutants that the command order bench was written for (24,
  106 and 111 in the base and both revisions, 111 at 6.666 ns); the
  bars pass, and sign-off's own runs, which count the command order bench,
  catch all three (runs/mutants.rst).
- One mutant survives in all modules of the base and the derated revision,
  the memory test's step count, and the polarity revision has one more, its
  first host reset stage without reset; both are argued equivalent in
  runs/mutants.rst.
- The derated change report counts 197 cells added, sign-off's frozen
  check 196. The added cells include one antenna diode, which may be the
  difference; that was not traced.
- A decoder that does not wait for a write or an arm to land is not visible
  at the ports, so no bench run can catch it (runs/command-order.rst).
- The delta-overflow test takes 16.8 million cycles (about four minutes), so
  it runs in `make signoff` and not among the sign-off bench runs.
- The two host reset stages of the polarity revision are spare scan flops
  and stay in their scan chain, while the base keeps its synchronizers out of
  the chains. Sign-off's crossing check passes with them.
- The derated stage's functional patch still rewires a register's clock pin
  that differs from the patched synthesis without a warning; the routed
  equivalence job of the base is what catches such a fault.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design and bench checks of both grades, with coverage and
mutants at the standard grade and coverage at the fast grade (the bench at
6.666 ns), the command order bad cases, synthesis, the flow through placement,
the equivalence proof of the placed netlist, the early sign-off of both
grades, the floorplan and scan check with its bad cases, the scan shift and
reset simulations, the reach of a spare buffer with its bad case, and the
sign-off bench runs of the polarity revision. On a clean checkout of commit
3705404 with an empty `HOME`, `.ci/run` passed in 3 min 34 s on the default
8 threads, while run REL10's sign-off of the polarity revision ran beside
it.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, cell counts by unit |
| `make place` | floorplan, power grid, scan, placement with the spare islands |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees, global and detailed routing, decap and fill, GDS |
| `make reset` | the capture reset tree, between placement and the clock trees |
| `make signoff` | every stage of both grades and all three revisions, their views, the project's own checks and the whole sign-off of each, recorded in runs/signoff.csv |
| `make release` | the release bars of sign-off for both grades and all three revisions |
| `make views`, `make views-base`, `make views-fast`, `make views-eco`, `make views-polarity` | the hand-off views, into build/capture_engine/views/ |
| `make release-views` | copies the rebuilt LEF and Liberty into views/ |
| `make eco-layout`, `make eco-changes`, `make eco-signoff` | the derated revision on the routed layout, its change report and its sign-off |
| `make eco-equiv`, `make eco-gatesim`, `make eco-scan-sim`, `make eco-xcheck` | the derated revision's own checks |
| `make polarity-map`, `make polarity-layout`, `make polarity-changes`, `make polarity-signoff` | the polarity change mapped onto spares, made on the routed layout, its change report and its sign-off |
| `make polarity-equiv`, `make polarity-gatesim`, `make polarity-scan-sim`, `make polarity-xcheck`, `make polarity-bench` | the polarity revision's own checks |
| `make spare-reach`, `make decap-drc` | the reach of a spare buffer, decap cells against the kit's Metal1 rules |
| `make overflow` | the long delta-overflow run |
| `make hold-classes`, `make cell-table` | hold slack and loss by endpoint class, cells and area by unit |
| `make setup-by-unit`, `make clock-regions` | setup misses by unit and path family of a stage, clock insertion delay by region |
| `make command-order-bad`, `make equiv-routed`, `make equiv-routed-bad`, `make eco-equiv-bad` | the command order bench on broken RTL, the routed base's equivalence proof, and both jobs on a lost clock gate |
| `make picture`, `make unit-picture`, `make worst-paths` | layout pictures and the worst-path excerpt of a sign-off run |

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys,
Verilator and KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and
the team's synthesis, layout, simulation and equivalence tools, whose
versions and use are in [tools/README.rst](tools/README.rst). Build output
goes to `build/`.

## Hand-off views

`make views` builds these for each revision, in
build/capture_engine/views/base, build/capture_engine/views/eco and
build/capture_engine/views/polarity. The fast grade is the base layout, so
its layout, netlist, abstract, timing views and parasitics are the base's,
and build/capture_engine/views/fast holds only its constraints and its timing
reports at both corners at 150 MHz:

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
| `tb/` | reference model and testbench, locked, and the command order bench |
| `constraints/` | SDC for the `func` and `shift` modes, the capture period a variable of the mode |
| `flow/` | floorplan, power grid, scan, spare islands, placement, reset tree, clock tree, routing, finishing, view, derated-change and polarity-change stages |
| `scripts/` | pictures, reports and helpers of the stages |
| `tools/` | everything that names the team's tools |
| `tests/` | scan shift and reset simulations, bad-input cases, the long overflow run |
| `eco/` | the derated revision's RTL and bench changes as patches, its change report; in eco/polarity/ the same for the polarity revision, with its spare mapping |
| `views/` | released LEF and Liberty of all three revisions, generated by `make release-views` |
| `signoff/` | sign-off configuration of both grades and the locked limits |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table and run records |
