Sign-off of release 2.0 (runs REL6 to REL10)
=============================================

Release 2.0 took five whole runs of ``make signoff`` on clean checkouts, each
with an empty ``HOME`` and ``THREADS=4``. The first four failed and each
failure was fixed at its cause. All five built the same base layout:
``final.def`` had the same SHA-256 in each run, so the base figures of the
earlier runs stand for the last one.

Runs that failed
----------------

REL6, commit 5ca2944, ``make -j4 signoff``:

- ``make eco-equiv-bad`` failed. The equivalence checker gave no answer
  (exit 2, "no relation between the registers was found") on the derated
  netlist with the lost clock gate, where at 6 threads it had proved a
  difference. The thread count of every equivalence job of the changed
  layouts is now fixed at six (commit 2b0343a); the same case, run again in
  the working tree with ``THREADS=4``, then ended with a proven difference
  at the gated clock of counter 2.
- The coverage check of ``capture_engine-polarity`` failed on three runs of
  the command order bench, which then ran with the base model in every
  configuration (runs/command-order.rst). Commit 56cb660 kept it to the base
  revision and the fast grade.

The run was stopped after these two; its base and fast-grade sign-offs had
passed every check that had finished.

REL7, commit 56cb660, ``make -j4 signoff``: ``capture_engine_fast`` passed
(SIGNOFF PASS, 29 passed). ``capture_engine-eco`` failed two checks:

- ``frozen``: the three new bits ``ring_controller.config_data[13:11]`` were
  reported as clock tree changes, because the exception pattern
  ``ring_controller.config_data*1[123]*`` matched none of them; sign-off
  reads brackets in these names literally.
- ``clocks``: slew of 164.3 ps against the limit of 150 ps at the typical
  corner on the clock pins of the same three flops. The derated stage had
  placed them at the middle of every capture register and hung them on a
  clock leaf about 700 um from where they were then legalized.

Commit f2dadc4 places a new bit of a register beside the register's other
bits, takes its leaf there, repairs the slew and load of the change's nets
(a new gate had driven ``stripes[1].bank1.macro/A_MEN`` at its slew limit of
0.60 ns), and names the three bits as sign-off prints them. Run by hand on
the working tree, sign-off of the corrected derated layout passed ``frozen``,
``clocks``, ``electrical``, ``slack`` and every other check that finished,
except ``rebuilt``, because its committed views were not yet the new ones;
commit e7aa32c released them. The polarity revision's mutant run in REL7,
without the command order bench, left alive mutants 24, 106 and 111, which
that bench catches in the base; REL7 was stopped.

REL8, commit e7aa32c, was stopped after 20 minutes in the flow, because
commit 3705404 gives both revisions the command order bench with their own
patched models (runs/command-order.rst).

REL9, commit 3705404, ``make -j4 signoff``: the machine ran out of memory
while a sign-off of the derated revision in the working tree ran beside the
four of the release run, and the kernel ended the polarity revision's
sign-off (``make: *** [polarity-signoff] Killed``). Each sign-off took up to
7.5 GB. The release runs since then use ``make -j3``, so that at most three
sign-offs run at once, with nothing else on the machine.

REL10
-----

Run REL10 is release 2.0: ``make -j3 signoff THREADS=4`` and then
``make -j3 release THREADS=4`` on a clean checkout of commit 3705404, with an
empty ``HOME``. The first rebuilt synthesis, the base layout with its spare
islands, reset tree and decap cells, the derated change and the polarity
change on the routed base with their patched syntheses, the views of all
three revisions and the fast grade's constraints and reports, ran the
project's own checks and then the whole sign-off of each configuration with
``--record``. It ran from 17:57 to 19:25 and all four passed::

    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS capture_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS capture_engine-polarity: 31 passed; not applicable: levels, faults, record

The release run then judged the same layouts against the release bars and
the figures just recorded in runs/signoff.csv::

    SIGNOFF PASS capture_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-polarity: 32 passed; not applicable: levels, faults
    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults

The release part ran from 19:25 to 20:48. Its ``record`` check found every
figure of every configuration at its recorded value.

``record`` is not applicable in a run that writes runs/signoff.csv, and
``frozen`` applies to the two changed revisions. The fast grade has no
``[[rebuilt]]`` views of its own, since its layout and views are the base's.
No ``[[fault]]`` is listed and no block is hardened. The kit's extra DRC
rules are left out, as ``[decks]`` says, and the DRC deck's notes say that
density was not checked and that the SRAMs are black boxes.

Figures
-------

==========================  ============  ============  ============  ============
Figure                      Base          Fast grade    Derated       Polarity
==========================  ============  ============  ============  ============
capture period              8.695 ns      6.666 ns      8.695 ns      8.695 ns
setup slack, all modes      +2.062 ns     +0.155 ns     +2.062 ns     +0.722 ns
hold slack, all modes       +0.064 ns     +0.064 ns     +0.064 ns     +0.064 ns
cells after synthesis       26,372        26,372        26,520        26,409
cells placed and routed     36,678        36,678        36,809        36,678
standard-cell area          755,413 um2   755,413 um2   757,084 um2   755,413 um2
wire length                 4.415 m       4.415 m       4.458 m       4.424 m
power, typical corner       41.59 mW      52.30 mW      41.67 mW      41.60 mW
IR drop, VDD and VSS (%)    0.130, 0.064  0.168, 0.083  0.130, 0.064  0.130, 0.064
trigger latency             4             4             4             4, and 4 active low
==========================  ============  ============  ============  ============

Setup and hold are sign-off's, over the slow, typical and fast corners and
both modes. The cell count is sign-off's placed count, with the clock tree,
repair, hold buffers, spares and antenna diodes and without fill and decap.
The fast grade's power is the same workload at 150 MHz.

The mutant runs left the memory test's step count (8) alive in every
configuration, and in the polarity revision also mutant 18, its first host
reset stage without reset (runs/mutants.rst). The derated change's
frozen check counted 196 cells added, 66 removed, none resized or moved and
507 nets routed again; the project's change report counts 197 added.

The project's own checks in the same run all passed: scan shift through the
eight chains of the placed netlist (6,966 scan flops) and of both changed
netlists (6,972 in the derated one), the four-state reset of the
synthesized, placed and changed netlists, the 16.8-million-cycle overflow
run, the proof of the routed base against the RTL and of both changed
netlists against their patched RTL (each EQUIVALENT), the refusal of the
lost clock gate by the routed and the derated jobs (each a proven
difference), the derated change report (197 added, 66 removed, none moved,
limit 250) and the polarity change report (28 spares used, 56 nets routed
again, only Metal1 to Metal3, Via1 and Via2 changed), each with its refused
cases, the spare mapping's refusal of a change without a free spare flop,
the gate-level bench runs of both changed netlists (12 of 12 each), and the
check of every view's LEF and constraints.

CI
--

On a clean checkout of the same commit with an empty ``HOME``, ``.ci/run``
passed in 3 min 34 s, while the polarity revision's sign-off of this run ran
beside it.
