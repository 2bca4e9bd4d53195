Sign-off and release bars of release 2.1 (run REL12)
====================================================

Run REL12 is release 2.1: ``make -j3 signoff THREADS=4`` and then
``make -j3 release THREADS=4`` on a clean checkout of commit 04c865a, with an
empty ``HOME`` and an empty build folder. A first release part at ``-j4``
ran out of memory in one configuration (below), and the whole release part
was run again at ``-j3`` in the same checkout. The first rebuilt synthesis, the
base layout, the derated and polarity changes on the routed base with their
patched syntheses, the views of all three revisions and the fast grade's
constraints and reports, ran the project's own checks and then the whole
sign-off of each configuration with ``--record``. The second judged the same
layouts against the release bars and the figures just recorded.

Sign-off
--------

The sign-off part ran from 05:16 to 06:44 (87 minutes, building included),
with at most three sign-offs at once, and all four configurations passed::

    SIGNOFF PASS capture_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS capture_engine-polarity: 31 passed; not applicable: levels, faults, record

``record`` is not applicable in a run that writes runs/signoff.csv: it wrote
the figures of each configuration, and the file came out byte for byte as
committed from run REL11, so the commit's runs/signoff.csv is REL12's too.

REL12 rebuilt the layouts of run REL11 exactly. These files of the build
folder have the same content in both runs (compared with ``cmp``): the
floorplan, grid, placed, reset, tree, global-route, routed and final DEF of
the base, its netlists and stage timing reports, the derated revision's DEF,
netlist and timing report, and the polarity revision's DEF, database,
netlist, parasitics, change report and antenna and DRC reports. Only the
polarity GDS differs, by the date that the stream writer stamps into it. The
power breakdowns of both grades (``make power-report``) are the same files as
REL11's, and so are the 112 timing reports and tables of the fast grade's
and the base's sign-off (``timing/*/*/*.rpt`` and ``*.tsv``), line for line
once the checkout's path is taken out. The figures in
runs/signoff-rel11.rst, runs/worst-paths.rst and runs/release-2.1.rst
therefore stand for REL12 as well.

The project's own checks that ``make signoff`` runs passed: the scan shift
through all eight chains and the four-state reset runs of the base, derated
and polarity netlists, the routed base's equivalence proof and its lost-gate
case, the merge of the gate copies and its bad cases, both change reports
and their bad cases, the spare mapping and its bad case, the overflow run,
and the power breakdown of both grades with its three bad cases. Lines that
say FAIL in the log are those bad cases refusing their broken inputs, as
each is meant to.

Coverage passed in all four configurations and mutants in all four, with the
same two survivors as in REL11 (runs/mutants.rst).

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

The release part ran from 06:44 to 07:38 with four sign-offs at once. The
fast grade, the base and the polarity revision passed::

    SIGNOFF PASS capture_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-polarity: 32 passed; not applicable: levels, faults

The derated revision's sign-off did not finish: the kernel ended it out of
memory (``make: *** [Makefile:221: release-eco] Killed``; each sign-off takes
up to 7.5 GB, runs/signoff-rel10.rst) before it finished.
Four sign-offs at once do not fit in this machine's 47 GB; ``make -j3
release`` does, as in run REL10. ``make release-eco THREADS=4`` was then run
alone in the same checkout. It ran the derated revision's project checks
again (change reports and their bad cases, scan shift, four-state reset and
gate-level runs), rebuilt no layout, and passed::

    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults

It ran from 07:38 to 08:17 (38 minutes, its project checks included).

The whole release part was then run again in the same checkout, as
``make -j3 release THREADS=4`` with an empty ``HOME``, from 08:24 to 09:44
(79 minutes). It reran every configuration's project checks, rebuilt no
layout, and passed in one run, with ``make`` ending with exit 0::

    SIGNOFF PASS capture_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-polarity: 32 passed; not applicable: levels, faults

In each of these release runs the ``record`` check found every figure
(20 of the fast grade, the base and the derated revision, 22 of the polarity
revision) at the value that the sign-off part had recorded.

Not run or not passed
---------------------

``make eco-equiv-bad``, the derated revision's lost-gate case, is not a step
of ``make signoff`` and was not run in REL12. In the working build the
equivalence job ends with no answer (exit 2) at six threads
(runs/revisions-2.1.rst). The same job with both reset ports held low for
three cycles at the start was tried beside REL12 in a scratch folder, twice.
The first try was stopped after 30 minutes when the release part started, so
as not to oversubscribe the machine. The second, started while the derated
revision's release run ran alone, ended after 38 minutes with no answer
again, its time spent; the only suspects it named were the four
``limit_high`` registers of counter 2 behind the lost gate, as without the
reset, with no trace to show a difference. Neither try decided anything, the
job of ``make eco-equiv-bad`` is unchanged, and the case stays a listed miss.
The kit's extra DRC rules and metal density are left out, and the SRAMs are
checked as black boxes, as sign-off's notes say.
