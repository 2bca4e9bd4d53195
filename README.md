# Kestrel-TCE capture engine

The capture engine is the recording core of a 64-channel logic analyzer in
IHP SG13G2. It takes one 64-channel sample in every cycle of its capture
clock, turns every qualified change into a timestamped record, packs the
records into 256-bit lines in a pre- and post-trigger ring of twelve 512x64
SRAMs, and runs an eight-level trigger sequencer on the same samples. A host
configures, arms, stops and reads it through a command stream and a readout
stream at 100 MHz. The block is one flat level, `capture_engine`, with one
base layout signed off in two speed grades (capture clock at 115 MHz and at
150 MHz), and two standard-grade revisions made on that layout: a derated
revision that can disable a failed stripe of SRAMs, and a polarity revision
with an active-low trigger output made on spare cells with metal alone.

The same RTL, with the rows per bank as its one parameter, also builds the
deep-memory derivative `capture_engine_deep`: twelve 1024x64 SRAMs and a ring
of 3,072 lines, with the capture engine's ports, on its own outline of
3,815.04 by 1,920.24 um, signed off at 115 MHz
([routed derivative](doc/capture_engine_deep_final.png)).

![Routed capture engine](doc/capture_engine_final.png)

The routed base of release 2.1, without its TopMetal1 supply straps: the SRAM
field against the north edge with the bank logic in the channels, and the
logic in the west strip, the south band and the east strip
([placed cells by unit](doc/capture_engine_placed_units.png)).

## Targets and results

Figures of release 3.0 from run REL13, `make -j3 signoff THREADS=4` and then
`make -j3 release THREADS=4` on a clean checkout of commit bd664d1, which
gave SIGNOFF PASS for `capture_engine_deep`, `capture_engine_fast`,
`capture_engine-base`, `capture_engine-eco` and `capture_engine-polarity` in
both, the second against the release bars (runs/signoff-rel13.rst).
The capture engine's layouts are release 2.1's, rebuilt from the
parameterized RTL with only the macro instance names changed
(runs/deep-rtl.rst), and its figures are REL12's. The commits after bd664d1
change only documents, run records, the run's recorded figures and the
derivative's skew check.

| Target | Limit | Base, 115 MHz | Fast, 150 MHz | Derated | Polarity | Derivative, 115 MHz |
|---|---|---|---|---|---|---|
| Workload power, typical corner | 32.0 mW at 115 MHz, 40.0 mW at 150 MHz | 26.7 mW | 33.0 mW | 26.7 mW | 26.7 mW | 29.8 mW |
| Setup, slow corner, func | met | +2.058 ns | +0.090 ns | +2.058 ns | +1.122 ns | +1.044 ns |
| Hold, all corners | met | +0.071 ns | +0.071 ns | +0.071 ns | +0.071 ns | +0.068 ns |
| Slew, load, fanout; overflow; routing violations, DRC, LVS | none | none | the base's | none | none | none |
| Static IR drop per rail | 3% | VDD 0.124%, VSS 0.041% | VDD 0.160%, VSS 0.053% | VDD 0.124%, VSS 0.041% | VDD 0.124%, VSS 0.041% | VDD 0.034%, VSS 0.079% |
| Trigger-out latency, records per cycle | same for every sample, at most 5; 1.0 | 4 cycles, 1.0 | 4, 1.0 | 4, 1.0 | 4, 1.0 | 4, 1.0 |
| Capture register skew, slow corner | derivative 0.30 ns | | | | | 0.266 ns (sign-off), 0.259 ns (`make deep-clock-skew`) |
| Mean clock arrival, slow and fast corner | within 50 ps of release 2.0's | capture +0.145 and +0.056 ns (over, given at the ports); host +0.028 and +0.011 ns | the base's | | | its own (doc/integration.rst) |
| Placed cells | about 31,000 | 29,814 placed, 33,771 routed, with 574 spares | the base's | 33,867 routed | 33,771 routed | 29,988 placed, 33,656 routed, with 614 spares |
| Standard-cell area with spares | no more than release 2.0's 755,413 um2 | 751,806 um2 | the base's | | | 754,613 um2 |
| Die, utilization | derivative 3,815.04 x 1,920.24 um | | | | | 7,325,792 um2, 54.5% |
| Change on the routed base | derated at most 250 cells added or moved; polarity metal only | | | 154 added, 58 removed, none moved | no cell changed; Metal1 to Metal3, Via1, Via2 | |

The capture engine's die, pins, macro places and grid are those of release
2.0. The derivative's setup at 100 MHz is +2.310 ns (runs/deep-layout.rst), its
trial floorplan is in runs/deep-trial.rst, and its bench in
runs/deep-bench.rst.

## Releases

- **3.0**, commit bd664d1, run REL13: the deep-memory derivative
  `capture_engine_deep` from the parameterized RTL, with its own outline,
  floorplan, grid, clock trees, bench cases, SRAM model, views and sign-off;
  the capture engine's base rebuilt with the new macro instance names and the
  derated and polarity patches rebased, all four configurations signed off
  again, and the release bars of all five configurations passed. Closed in
  3.0: review findings 26 to 28 (doc/design_review.rst), and the two findings of the review of release 2.1 for the derivative, its
  hold buffers by class with the scan-path ones traced to chain steps between
  two clock leaves and removed by stitching the chains by leaf (308 to 56),
  and the routed clock advance of every macro pair against the plan
  (runs/deep-layout.rst).
- **2.1**, commit 04c865a, run REL12: clock gating of held registers (FIFO
  words, SRAM read registers, packer line, write staging) brings both grades
  under their power goals; the polarity bit's reset is the overlap of the two
  reset ports. The capture clock's mean arrival moved later, and the Liberty
  views and doc/integration.rst give it as a change at the ports. Closed in
  2.1: both power goals, sign-off and release bars of all four
  configurations, review findings 23 to 25 and finding 22 for the host
  clock (doc/design_review.rst), and the three findings of the review of
  release 2.0 (worst paths at both grades, this short README, the derated
  cell count in runs/eco-count.rst).
- **2.0**, commit 3705404, run REL10: the 150 MHz fast grade on one base layout
  (runs/signoff-rel10.rst, runs/release-2.0.rst).
- **1.1**, commit a77d449, run REL5: spare cells and the polarity revision
  (runs/signoff-rel5.rst).
- **1.0**, commit fbfb579, run REL4: the base and derated revisions.

## Open

- The derivative's capture register skew check (`make clock-skew`, 0.30 ns)
  was added after commit bd664d1, so run REL13's `make signoff` did not run
  it; run on REL13's layout afterwards it passes (0.259 ns).
- The derivative's memory test case finds a stuck bit at one place only
  (stripe 1, bank 2, row 700), in the derivative's own SRAM model, which
  sign-off uses in place of the kit's and which `make sram-model-compare`
  holds equal to the kit's core model.
- The capture clock's mean register arrival is 0.145 ns (slow) and 0.056 ns
  (fast) later than release 2.0's, against a bound of 50 ps; three approaches
  were tried (runs/clock-gating.rst). Hold buffers are 404 against 339.
- Setup margin at 150 MHz is +0.090 ns against release 2.0's +0.155 ns, on
  stripe 1's SRAM read, whose macro is clocked 0.74 ns ahead of its read
  register against 0.89 ns in release 2.0 (runs/worst-paths.rst).
- The derated revision's lost-gate case gets no answer from the equivalence
  job (`make eco-equiv-bad`, exit 2), where the routed base's is refused
  (runs/revisions-2.1.rst); with both resets held at the start it had no
  answer after 38 minutes either (runs/signoff-rel12.rst).
- The clock gate checks bind into the design, which sign-off's bench check
  refuses, so they run in `make clock-gate-checks` on every run of both benches
  and not in sign-off's runs. So mutant 6 (the SRAM read gate held open,
  which no port shows) survives in sign-off, as does the memory test's step
  count (10) everywhere (runs/mutants.rst).
- Carried over: no trunk per region of the capture tree; the kit's extra DRC
  rules and metal density unchecked, SRAMs as black boxes; a decoder that does
  not wait is invisible at the ports; the polarity revision's reset stages sit
  in a scan chain; the derated change report counts the antenna diode that
  sign-off's frozen check leaves out (runs/eco-count.rst).

## Using the repository

The test command, which CI runs through `.ci/run`, is `make ci`: the lock,
design, bench, coverage and mutant checks of both grades, the command order and
clock gate checks with their bad cases, the polarity reset bench, synthesis,
placement with its equivalence proof, the early sign-off of both grades, the
floorplan and scan check, and the scan, reset and spare checks, and for the
derivative its bench checks, synthesis, placement with its equivalence proof,
early sign-off, floorplan, scan, reset and clock gate checks and its SRAM
model's comparison. `.ci/run` on commit bd664d1, a clean checkout with an
empty `HOME`, passed in 8 min 51 s.

`make signoff` rebuilds every stage of both levels, both grades and all three
revisions, their views and the project's own checks, and runs the whole
sign-off of each; `make release` applies the release bars. `make deep-TARGET`
makes any target at the derivative's level (`LEVEL=capture_engine_deep`), in
`build/capture_engine_deep`. `make power-report` breaks a sign-off
run's power down by group, unit and held register. Build output goes to
`build/`, and every build takes four threads unless `THREADS` says otherwise.

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys,
Verilator, KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and the team's
synthesis, layout, simulation and equivalence tools, whose versions and use
are in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog; the locked bench and model, and the command order, clock gate and polarity reset benches |
| `constraints/`, `flow/`, `scripts/` | SDC, layout stages and the scripts they call |
| `eco/` | the derated and polarity changes as patches, with their change reports and spare mapping |
| `views/` | released LEF and Liberty of all three revisions and of the derivative (`views/deep`) |
| `signoff/`, `tests/`, `tools/` | sign-off configuration and locked limits, bad-input cases, everything that names the team's tools |
| `doc/` | specification, plan, integration notes, design review |
| `runs/` | run table and run records |
