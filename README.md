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

The routed base of release 3.2, without its TopMetal1 supply straps: the SRAM
field against the north edge with the bank logic in the channels, and the
logic in the west strip, the south band and the east strip
([placed cells by unit](doc/capture_engine_placed_units.png)).

## Targets and results

Figures of release 3.2 from run REL15, `make -j3 signoff THREADS=4` and then
`make -j3 release THREADS=4` on a clean checkout of commit c1dfa8f, which
gave SIGNOFF PASS for `capture_engine_deep`, `capture_engine_fast`,
`capture_engine-base`, `capture_engine-eco` and `capture_engine-polarity` in
both, the second against the release bars (runs/signoff-rel15.rst). The RTL
is release 3.1's; the capture engine's base was laid out again with new
clock trees (runs/clock-trees-3.2.rst) and the derated and polarity changes
made on it again. The sign-off's lock check was not applicable in that
checkout, which lies away from the locked limits, and passed for all five
configurations from the working checkout on the same files. The commits
after c1dfa8f change only documents, run records, the run's recorded
figures and the layout picture.

| Target | Limit | Base, 115 MHz | Fast, 150 MHz | Derated | Polarity | Derivative, 115 MHz |
|---|---|---|---|---|---|---|
| Workload power, typical corner | 32.0 mW at 115 MHz, 40.0 mW at 150 MHz | 27.1 mW | 33.5 mW | 27.1 mW | 27.1 mW | 28.1 mW |
| Setup, slow corner, func | met | +2.117 ns | +0.149 ns | +2.117 ns | +0.433 ns | +1.065 ns |
| Hold, all corners | met | +0.069 ns | +0.069 ns | +0.069 ns | +0.069 ns | +0.064 ns |
| Slew, load, fanout; overflow; routing violations, DRC, LVS | none | none | the base's | none | none | none |
| Static IR drop per rail | 3% | VDD 0.125%, VSS 0.046% | VDD 0.161%, VSS 0.060% | VDD 0.125%, VSS 0.046% | VDD 0.125%, VSS 0.046% | VDD 0.052%, VSS 0.071% |
| Trigger-out latency, records per cycle | same for every sample, at most 5; 1.0 | 4 cycles, 1.0 | 4, 1.0 | 4, 1.0 | 4, 1.0 | 4, 1.0 |
| Capture register skew, slow corner | derivative 0.30 ns | | | | | 0.218 ns (sign-off), 0.225 ns (`make deep-clock-skew`) |
| Mean clock arrival, slow and fast corner | within 50 ps of release 2.0's | capture +0.132 and +0.051 ns (over, given at the ports, and within release 3.0's +0.145 and +0.056 ns); host +0.047 and +0.009 ns | the base's | | | its own (doc/integration.rst) |
| Placed cells | about 31,000 | 30,380 placed, 33,316 routed, with 574 spares | the base's | 33,426 routed | 33,316 routed | 30,771 placed, 33,728 routed, with 614 spares |
| Standard-cell area with spares | no more than release 2.0's 755,413 um2 | 742,692 um2 | the base's | | | 754,181 um2 |
| Die, utilization | derivative 3,815.04 x 1,920.24 um | | | | | 7,325,792 um2, 54.5% |
| Change on the routed base | derated at most 250 cells added or moved; polarity metal only | | | 140 added, 30 removed, none moved | no cell changed; Metal1 to Metal3, Via1, Via2 | |

The capture engine's die, pins, macro places and grid are those of release
2.0. The derivative's layout is release 3.1's, and its setup at 100 MHz
is +2.254 ns (runs/signoff-rel14.rst),
its trial floorplan is in runs/deep-trial.rst, and its bench in
runs/deep-bench.rst.

## Releases

- **3.2**, commit c1dfa8f, run REL15: release 3.1's RTL, with the capture
  engine's base laid out again. The clock tree stage finds the SRAM
  branches' taps through the read registers' clock gates, clocks the SRAMs
  1.3 ns ahead of their registers and drives every gated leaf with an
  `sg13g2_buf_8`; global routing keeps the spare islands' tie nets on Metal2
  and Metal3; the route stage judges slew with the test-mode case analysis
  lifted (runs/clock-trees-3.2.rst, runs/signoff-rel15.rst). Closed in 3.2:
  release 3.1's standard-cell area over release 2.0's bound (742,692 against
  758,049 um2), its setup at 150 MHz below release 3.0's (+0.149 against
  +0.048 ns) and its capture clock arrival past release 3.0's listed figure
  (+0.132 and +0.051 against +0.167 and +0.069 ns), each now held by a check
  of its own that refuses release 3.1's reports (`make area-bound`,
  `make fast-setup-bound`, `make capture-arrival-bound`,
  `make release-figures-bad`). The derated and polarity changes are made by
  the same scripts from the same patches on the new base, so no ECO script or
  patch of an earlier layout was left unused.
- **3.1**, commit c01381a, run REL14: the RTL mended in three places and
  every layout built again. A host reset resets the capture side of the
  streams at a capture edge, so a command that it cuts off is carried out in
  full or not at all; the polarity revision's bit loads from registers on its
  own reset; the sequencer stops evaluating when a capture ends. The
  specification gives the outcome of every command cut off by a host reset,
  and is corrected where it was false below the rated clocks or left a reader
  to guess. Closed in 3.1: the three faults with a test each that fails on
  release 3.0's RTL (runs/reset-crossings.rst, runs/stop-cutoff.rst), the
  specification's corrections, the derivative's skew check in sign-off, and
  a route stage that buffers a net that its routed wires take past the slew
  limit. The derated and polarity changes are made by the same scripts on
  the new base, from their patches rebased onto the mended RTL, so no ECO
  script or patch of an earlier layout was left unused.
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

- The capture clock's mean register arrival is 0.132 ns (slow) and 0.051 ns
  (fast) later than release 2.0's, against a bound of 50 ps; three approaches
  were tried (runs/clock-gating.rst), and the tree stage of release 3.2
  brought it back inside release 3.0's +0.145 and +0.056 ns, which `make
  capture-arrival-bound` holds (runs/clock-trees-3.2.rst). Hold buffers are
  336 against 339.
- The host clock's mean register arrival is 0.066 ns (slow) and 0.027 ns
  (fast) later than release 3.1's: within 50 ps of release 2.0's (+0.047 and
  +0.009 ns), but a chip that takes release 3.2 in place of 3.1 must balance
  its host tree again (doc/integration.rst).
- The derivative's capture tree is shorter than release 3.0's (mean arrival
  0.430 ns earlier at the slow corner), so a chip that takes it in place of
  3.0's must balance its capture tree again (doc/integration.rst).
- Setup margin at 150 MHz is +0.149 ns against release 2.0's +0.155 ns, on
  stripe 2's SRAM read of bank 2, whose macro is clocked 0.80 ns ahead of its
  read register against 0.89 ns in release 2.0 (runs/signoff-rel15.rst); it
  is above release 3.0's +0.090 ns, which `make fast-setup-bound` holds.
- The routed base's and the derated revision's lost-gate cases get no answer
  from the equivalence job (`make equiv-routed-lost-gate`, `make
  eco-equiv-bad`, exit 2), so they run on their own; the routed jobs' bad case
  in sign-off is a flop on the other clock's tree (runs/reset-crossings.rst).
- Mutants 24 and 107 (`capture_open` high while idle) survive: they only make
  the sample at the ARM's effect edge the first armed one, which the
  interface's 4 to 12 capture cycles for that edge cannot show. Mutant 6 (the
  SRAM read gate held open, which no port shows) survives in sign-off, because
  the clock gate checks bind into the design and run in `make
  clock-gate-checks`, and so does the memory test's step count (10)
  everywhere (runs/mutants.rst).
- The reset crossing runs cover the synthesized netlists of the capture
  engine only, at one clock ratio, with metastability that settles within the
  cycle; the bench run `ending` finds the old sequencer fault only where a
  status read lands in the cycle or two after the end; the bench cannot tell
  a STOP cut off by a host reset that takes effect too early
  (runs/reset-crossings.rst, runs/stop-cutoff.rst).
- The derivative's memory test case finds a stuck bit at one place only
  (stripe 1, bank 2, row 700), in the derivative's own SRAM model, which
  sign-off uses in place of the kit's and which `make sram-model-compare`
  holds equal to the kit's core model.
- Carried over: no trunk per region of the capture tree; the kit's extra DRC
  rules and metal density unchecked, SRAMs as black boxes; a decoder that does
  not wait is invisible at the ports; the polarity revision's reset stages sit
  in a scan chain; the derated change report counts the antenna diode that
  sign-off's frozen check leaves out (runs/eco-count.rst).

## Using the repository

The test command, which CI runs through `.ci/run`, is `make ci`: the lock,
design, bench, coverage and mutant checks of both grades, the command order and
clock gate checks with their bad cases, the STOP cut-off bad cases, the
polarity reset bench, the reset crossing runs of the base, derated and
polarity netlists with their bad cases, the bad case of the base's area,
capture arrival and fast-grade setup bounds, synthesis, placement with its
equivalence proof, the early sign-off of both grades, the floorplan and scan
check, and the scan, reset and spare checks, and for the derivative its bench
checks, synthesis, placement with its equivalence proof, early sign-off,
floorplan, scan, reset and clock gate checks and its SRAM model's comparison.
`.ci/run` passed on commit 9475017 in 10 min 49 s, and on commit c1dfa8f in
27 min 40 s at low priority beside run REL15's sign-off part, each on a clean
checkout with an empty `HOME`.

`make signoff` rebuilds every stage of both levels, both grades and all three
revisions, their views and the project's own checks, among them the base's
area, capture arrival and fast-grade setup bounds, and runs the whole
sign-off of each; `make release` runs the same checks and applies the
release bars. `make deep-TARGET`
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
