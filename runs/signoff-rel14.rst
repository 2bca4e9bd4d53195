Sign-off of release 3.1 (run REL14)
===================================

Run REL14 is release 3.1: ``make -j3 signoff THREADS=4`` and then
``make -j3 release THREADS=4`` on a clean checkout of commit c01381a, with an
empty ``HOME`` and an empty build folder. The sign-off part rebuilt the
capture engine's base, its derated and polarity changes and the deep-memory
derivative from synthesis to GDS with the mended RTL (runs/reset-crossings.rst),
the views of the three revisions, of the fast grade and of the derivative, ran
the project's own checks of both levels and then the whole sign-off of each of
the five configurations with ``--record``.

A first start of the run, at commit fdb74ef, stopped after four minutes: the
derivative's skew check refused its own bad case, because the bad case added
0.1 ns to the west region, which on the rebuilt layout did not end latest
(0.285 ns against 0.30 ns). Commit c01381a places the late register from the
table's earliest one, and the run was started again from a clean checkout.

Sign-off
--------

The sign-off part ran from 03:31 to 04:54 (83 minutes, building included),
with at most three sign-offs at once, and all five configurations passed::

    SIGNOFF PASS capture_engine-base: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS capture_engine_fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS capture_engine_deep: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS capture_engine-polarity: 30 passed; not applicable: lock, levels, faults, record

The ``lock`` check compares the locked limits kept beside the checkout, which
a checkout under the build cache does not have, so it was not applicable in
REL14. Run from the working checkout on the same ``signoff/`` files
(``signoff run ... --only lock`` for each of the five configurations, and
``signoff lock``), it passed for all five (``LOCK PASS``, 0 of 3 locked files
missing or changed).

The project's own checks that ``make signoff`` runs passed on both levels:
the scan shift through all eight chains of the placed and the finished
netlists, the four-state reset runs, the reset crossing runs of the base,
derated and polarity netlists and their bad cases, the routed equivalence
proofs with their wrong-clock-tree cases, the merge of the gate copies and its
bad cases, the overflow run, the power breakdowns, the derated and polarity
change reports, spare mapping and gate-level runs with their bad cases, and
for the derivative its clock gate checks, its SRAM model's comparison, and
its skew check (0.225 ns against 0.30 ns) with its bad cases. Lines that say
FAIL in the log are those bad cases refusing their broken inputs.

=============================  =========  =========  =========  =========  ===========
Figure                         Fast       Base       Derated    Polarity   Derivative
=============================  =========  =========  =========  =========  ===========
capture period                 6.666 ns   8.695 ns   8.695 ns   8.695 ns   8.695 ns
setup slack                    +0.048 ns  +2.016 ns  +2.016 ns  +0.434 ns  +1.065 ns
hold slack                     +0.065 ns  +0.065 ns  +0.065 ns  +0.065 ns  +0.064 ns
workload power (goal, mW)      33.8 (40)  27.3 (32)  27.3 (32)  27.3 (32)  28.1 (32)
IR drop, VDD and VSS           0.164%,    0.127%,    0.127%,    0.127%,    0.052%,
                               0.059%     0.046%     0.046%     0.046%     0.071%
cells routed with spares       33,891     33,891     33,998     33,891     33,728
standard-cell area (um2)       758,049    758,049    759,459    758,049    754,181
=============================  =========  =========  =========  =========  ===========

Against release 3.0 (runs/signoff-rel13.rst) the capture engine's base gained
0.6 mW, all of it in the clock tree buffers (9.26 against 8.65 mW), and
6,243 um2 of standard cells (``make cell-table``, against the same table of
release 3.0's base rebuilt from commit 029fab5): 1,118 in the stream logic,
whose registers now take the synchronous reset through a gate, 2,221 in the
clock tree, 1,394 in repair buffers and 1,913 elsewhere (the counters, the
ring controller, top-level logic and ties among them), against 403 fewer in
hold buffers (364 against 404). The area is 2,636 um2 over release 2.0's 755,413 um2,
which the README's targets table keeps as a bound. The polarity revision's
setup slack fell from +1.122 to +0.434 ns on the paths through its spare
cells. The fast grade's worst path is still an SRAM read, now
``stripes[0].bank2``, whose macro is clocked 0.74 ns ahead of its read
register. The derivative's power fell from 29.8 to 28.1 mW with its shorter
capture tree (skew 0.218 ns in sign-off), and its die is 7,325,792 um2 with
54.5% utilization.

Mutants were caught 27 of 30 and 19 of 20 in every configuration. The
survivors are 6 and 10, as before, and 24 and 107, which keep
``capture_open`` high while the engine is idle. Before the mend they showed
as the sequencer evaluating samples while idle. Now they only make the
sample taken at the edge at which an ``ARM`` takes effect the first armed
one, which the interface's window of 4 to 12 capture cycles for that edge
cannot show, so no bench run from the specification catches them. Coverage is
99.6% of lines and 97.7% of branches on the capture engine, and 99.9% and
98.0% on the derivative.

Release bars
------------

The release part ran in the same checkout from 04:54 to 06:14 (80 minutes),
with at most three sign-offs at once, and all five configurations passed the
release bars, their ``record`` check against the figures just recorded
included::

    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS capture_engine_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS capture_engine_deep: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS capture_engine-polarity: 31 passed; not applicable: lock, levels, faults

The project's own checks ran again before each release run and passed. The
release part left runs/signoff.csv as the sign-off part wrote it.

Not run or not passed
---------------------

The lost-gate cases of the routed base and of the derated revision
(``make equiv-routed-lost-gate``, ``make eco-equiv-bad``) get no answer from
the equivalence job and are not steps of ``make signoff``, so REL14 did not
run them (runs/reset-crossings.rst). The kit's extra DRC rules and metal
density are left out, and the SRAMs are checked as black boxes, as sign-off's
notes say.

After the run, the derivative's layout was timed at 100 MHz from the working
build, whose files equal REL14's (``CAPTURE_PERIOD=10.0`` in the environment,
``signoff run signoff/capture_engine_deep.toml -j 4 --only slack``), and passed
slack with +2.254 ns of setup and the same hold::

    PASS  slack        36 of 36 items passed, 112 s
    figures: period_ns=10 setup_slack_ns=2.2541 hold_slack_ns=0.064161
