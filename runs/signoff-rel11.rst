Sign-off of release 2.1 (run REL11)
===================================

Run REL11 is ``make -j3 signoff THREADS=4`` on a clean checkout of commit
e681373 with an empty ``HOME``. It rebuilt synthesis, the base layout, both
changed revisions, their views and the project's own checks, and ran the
whole sign-off of each configuration with ``--record``. The polarity
revision's sign-off failed, and was run again in the same checkout after the
fix (commit 0c4ed5d) with ``make polarity-signoff THREADS=4``, which rebuilt
nothing else. Its ``final.def`` had the same MD5 as that of
run T11 in the working build, so the layout figures of T11 stand for REL11.

Runs that were stopped
----------------------

Two starts of the same script were stopped and never finished:

- At commit 3946c07, within a minute: the pending list still held the two
  power goals, which sign-off's power run of T11 had already met, and a row
  under which nothing fails must go.
- At commit 90e8f5b, after 20 minutes: the crossing check of the fast grade,
  the base and the derated revision failed on 1,280 unlisted crossings from
  the FIFO words to their read registers. The [[crossing]] entry still named
  ``command_fifo.storage`` and ``readout_fifo.storage``, the registers of the
  ungated RTL; it now names ``g_word[*].stored`` (commit e681373). Sign-off's
  crossing check of the fast grade then passed in the working build.

Sign-off
--------

::

    SIGNOFF PASS capture_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL capture_engine-polarity (not signed off): 29 passed; failed: coverage, mutants; not applicable: levels, faults, record

Second run of the polarity revision, at commit 0c4ed5d in the same checkout::

    SIGNOFF PASS capture_engine-polarity: 31 passed; not applicable: levels, faults, record

The sign-off part took 1 h 36 min with at most three sign-offs at once. The
``record`` check is not applicable in a recording run: it wrote 18 figures of
each configuration to runs/signoff.csv.

The polarity revision failed in coverage and mutants alone, whose runs build
each bench on its own: the polarity reset bench, added to the revision's
sign-off as an [[extra_bench]], imports the model's package and was listed
without the model (``Import package not found: 'capture_model_pkg'``). Its
[[extra_bench]] now names the revision's patched model first. Its second
run took 41 min and passed every check, with the same two mutant survivors
as the other configurations (runs/mutants.rst) and 99.6% of lines and 97.7%
of branches covered.
The project's own checks that ``make signoff`` runs passed: the scan shift
through all eight chains and the four-state reset runs of the base, derated
and polarity netlists, the routed base's equivalence proof and its lost-gate
case, the merge of the gate copies and its bad cases, both change reports
and their bad cases, the spare mapping and its bad case, the overflow run,
and the power breakdown of both grades with its three bad cases.

===============================  ==========  ==========  ==========  ==========
Figure                           Fast        Base        Derated     Polarity
===============================  ==========  ==========  ==========  ==========
capture period                   6.666 ns    8.695 ns    8.695 ns    8.695 ns
setup slack                      +0.090 ns   +2.058 ns   +2.058 ns   +1.122 ns
hold slack                       +0.071 ns   +0.071 ns   +0.071 ns   +0.071 ns
workload power (goal)            33.0 (40)   26.7 (32)   26.7 (32)   26.7 (32)
IR drop, VDD and VSS             0.160%,     0.124%,     0.124%,     0.124%,
                                 0.053%      0.041%      0.041%      0.041%
cells routed with spares         33,771      33,771      33,867      33,771
===============================  ==========  ==========  ==========  ==========

Release bars
------------

``make release`` was not run in REL11. The release bars of release 2.1 were
passed in run REL12 on commit 04c865a, which rebuilt the same layouts
(runs/signoff-rel12.rst).

Not run or not passed
---------------------

``make eco-equiv-bad``, the derated revision's lost-gate case, is no longer a
step of ``make signoff`` and was not run here; in the working build it ends
with no answer (runs/revisions-2.1.rst). The kit's extra DRC rules and metal
density are left out, and the SRAMs are checked as black boxes, as sign-off's
notes say.
