Sign-off of release 3.2 (run REL15)
===================================

Run REL15 is release 3.2: ``make -j3 signoff THREADS=4`` and then
``make -j3 release THREADS=4`` on a clean checkout of commit c1dfa8f, with an
empty ``HOME`` and an empty build folder. The RTL is release 3.1's. The
sign-off part rebuilt the capture engine's base with the clock tree stage of
runs K1 to K20 (runs/clock-trees-3.2.rst) and the route stage of commit
a23a73a, made the derated and polarity changes on it again with the same
scripts and patches, rebuilt the deep-memory derivative, built the views of
every revision, the fast grade and the derivative, ran the project's own
checks of both levels and then the whole sign-off of each of the five
configurations with ``--record``.

First start
-----------

A first start, on a clean checkout of commit a7f7c50 at 13:57, was stopped
after 41 minutes. Its checkout still held release 3.1's views, since the
views of the new layouts had not been released, so the base's ``rebuilt``
check refused all four of them. Its base and fast-grade sign-offs both failed
the ``electrical`` check as well::

    SIGNOFF FAIL capture_engine-base (not signed off): 27 passed; failed: electrical, rebuilt; ...
    SIGNOFF FAIL capture_engine_fast (not signed off): 27 passed; failed: electrical; ...
    fail slew/func/slow_1p08V_125C: 9 pins over; worst _5046_/A 2.839 ns (at most 2.507), _5045_/A 2.838 ns (at most 2.507)

The nine pins are one net: an ``sg13g2_buf_1`` at x = 1045 um driving eight
inverters, two of them 1.8 mm east at x = 2804 and 2820 um, with 0.38 pF of
extracted wire before the slow corner's scaling, 0.17 pF of it coupled to a
parallel command data net. The net comes from ``test_mode``, which the functional constraints
hold low, so the flow's timing gave it no slew, and neither placement's
repair nor the route stage's slew step saw it. With the case analysis of
``scan_en`` and ``test_mode`` lifted, the flow's timer on sign-off's SPEF
named the same nine pins at 2.83 ns.

Commit a23a73a lifts that case analysis while the route stage lists the nets
over the slew limit. The route stage then buffered that net and its sibling
from the other test-mode inverter with ``sg13g2_buf_8`` beside their drivers,
and nothing before that step changed. The derivative's route stage buffers
the same one net as in release 3.1, and its layout files are byte for byte
those of the first start. Commit c1dfa8f released the views of the new base,
derated and polarity layouts; the derivative's views came out unchanged.

Sign-off
--------

The sign-off part ran from 14:46 to 16:13 (87 minutes, building included),
with at most three sign-offs at once, and all five configurations passed::

    SIGNOFF PASS capture_engine-base: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS capture_engine_fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS capture_engine_deep: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS capture_engine-polarity: 30 passed; not applicable: lock, levels, faults, record

The ``lock`` check compares the locked limits kept beside the checkout, which
a checkout under the build cache does not have, so it was not applicable in
REL15. Run from the working checkout on the same ``signoff/`` files
(``signoff run ... --only lock`` for each of the five configurations, and
``signoff lock``), it passed for all five (``LOCK PASS``, 0 of 3 locked files
missing or changed).

The project's own checks that ``make signoff`` runs passed on both levels,
among them the three bounds of this release on the base (standard-cell area
742,692 um2 against at most 755,413 um2; ``capture_clk`` mean register
arrival +0.132 and +0.051 ns against release 2.0's, bound 0.145 and
0.056 ns; setup at 150 MHz in the fast grade's view report +0.137 ns against
at least +0.090 ns) and their bad case on release 3.1's reports, which all
three bounds refuse. Lines that say FAIL in the log are the bad cases
refusing their broken inputs.

=============================  =========  =========  =========  =========  ===========
Figure                         Fast       Base       Derated    Polarity   Derivative
=============================  =========  =========  =========  =========  ===========
capture period                 6.666 ns   8.695 ns   8.695 ns   8.695 ns   8.695 ns
setup slack                    +0.149 ns  +2.117 ns  +2.117 ns  +0.433 ns  +1.065 ns
hold slack                     +0.069 ns  +0.069 ns  +0.069 ns  +0.069 ns  +0.064 ns
workload power (goal, mW)      33.5 (40)  27.1 (32)  27.1 (32)  27.1 (32)  28.1 (32)
IR drop, VDD and VSS           0.161%,    0.125%,    0.125%,    0.125%,    0.052%,
                               0.060%     0.046%     0.046%     0.046%     0.071%
cells routed with spares       33,316     33,316     33,426     33,316     33,728
standard-cell area (um2)       742,692    742,692    744,080    742,692    754,181
=============================  =========  =========  =========  =========  ===========

Against release 3.1 (runs/signoff-rel14.rst) the base's standard-cell area
fell by 15,357 um2 (``make cell-table``): 13,820 in the clock tree (27,697
against 41,517 um2, every gated leaf now driven by an ``sg13g2_buf_8``),
4,217 in repair buffers (5,582 against 6,204 cells), against 178 more in
hold buffers (336 against 364 cells) and 2,502 more in the units' and the
top level's own cells, 1,760 of it in the top-level logic. The fast grade's
worst path is still an SRAM read, now of ``stripes[2].bank2``, whose macro is clocked 0.804 ns ahead of its read
register (1.507 against 2.311 ns), against 0.74 ns in release 3.1 and
0.89 ns in release 2.0::

    stripes[2].bank2.memory.macro -> stripes[2].bank2.read_data[51]$_DFF_P_   +0.149 ns
        6.762 cell stripes[2].bank2.memory.macro/A_DOUT[51] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        0.140 cell stripes[2].bank2._300_/X (sg13g2_and2_1)

The derated change adds 140 cells, removes 30 and moves none
(``make eco-changes``; 137 and 30 in release 3.1). The polarity change takes
44 spares and rewires four of the base's pins on Metal1 to Metal3 with Via1
and Via2, with no cell changed; its path from the bit to ``trigger_out`` has
+0.109 ns of its 3.634 ns budget in the change's own timing, and is the
revision's worst path in sign-off at +0.433 ns (+0.434 ns in release 3.1).
The derivative is release 3.1's layout, with the same figures.

Mutants were caught 27 of 30 and 19 of 20 in every configuration, and the
survivors are release 3.1's: 6, 10, 24 and 107. Coverage is 99.6% of lines
and 97.7% of branches on the capture engine's base, 99.6 to 99.7% and 97.8%
in the derated and polarity revisions, and 99.9% and 98.0% on the
derivative.

Release bars
------------

The release part ran in the same checkout from 16:13 to 17:39 (86 minutes),
with at most three sign-offs at once, and all five configurations passed the
release bars, their ``record`` check against the figures just recorded
included::

    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS capture_engine_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS capture_engine_deep: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS capture_engine-polarity: 31 passed; not applicable: lock, levels, faults

The project's own checks ran again before each release run and passed, the
three bounds among them. The release part left runs/signoff.csv as the
sign-off part wrote it.

Not run or not passed
---------------------

The lost-gate cases of the routed base and of the derated revision
(``make equiv-routed-lost-gate``, ``make eco-equiv-bad``) get no answer from
the equivalence job and are not steps of ``make signoff``, so REL15 did not
run them (runs/reset-crossings.rst). The kit's extra DRC rules and metal
density are left out, and the SRAMs are checked as black boxes, as sign-off's
notes say.
