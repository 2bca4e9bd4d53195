Sign-off of release 3.0 (run REL13)
===================================

Run REL13 is release 3.0: ``make -j3 signoff THREADS=4`` and then
``make -j3 release THREADS=4`` on a clean checkout of commit bd664d1, with an
empty ``HOME`` and an empty build folder. The sign-off part rebuilt the
capture engine's base, its derated and polarity changes and the deep-memory
derivative from synthesis to GDS, the views of the three revisions, of the
fast grade and of the derivative, ran the project's own checks of both levels
and then the whole sign-off of each of the five configurations with
``--record``.

Sign-off
--------

The sign-off part ran from 15:29 to 17:06 (97 minutes, building included),
with at most three sign-offs at once, and all five configurations passed::

    SIGNOFF PASS capture_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS capture_engine_deep: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS capture_engine-polarity: 31 passed; not applicable: levels, faults, record

The run wrote the derivative's figures into runs/signoff.csv, and the rows of
the capture engine's four configurations came out as committed from REL12.

The capture engine's base, derated and polarity layouts of REL13 are those of
runs RB1 and RB2 (runs/deep-rtl.rst): release 2.1's, with the twelve macro
instances named ``memory.macro``. The derivative's layout is run D3's file for
file (place, tree and final DEF and the final netlist), so its released views
in views/deep held in sign-off's ``rebuilt`` check.

The project's own checks that ``make signoff`` runs passed on both levels:
the scan shift through all eight chains of the placed and the finished
netlists, the four-state reset runs, the routed equivalence proofs with their
lost-gate cases, the merge of the gate copies and its bad cases, the overflow
run, the power breakdowns, and for the capture engine the derated and
polarity change reports, spare mapping and gate-level runs with their bad
cases, and for the derivative its clock gate checks (17 runs) and its SRAM
model's comparison with its bad case. Lines that say FAIL in the log are
those bad cases refusing their broken inputs.

=============================  =========  =========  =========  =========  ===========
Figure                         Fast       Base       Derated    Polarity   Derivative
=============================  =========  =========  =========  =========  ===========
capture period                 6.666 ns   8.695 ns   8.695 ns   8.695 ns   8.695 ns
setup slack                    +0.090 ns  +2.058 ns  +2.058 ns  +1.122 ns  +1.044 ns
hold slack                     +0.071 ns  +0.071 ns  +0.071 ns  +0.071 ns  +0.068 ns
workload power (goal, mW)      33.0 (40)  26.7 (32)  26.7 (32)  26.7 (32)  29.8 (32)
IR drop, VDD and VSS           0.160%,    0.124%,    0.124%,    0.124%,    0.034%,
                               0.053%     0.041%     0.041%     0.041%     0.079%
cells routed with spares       33,771     33,771     33,867     33,771     33,656
standard-cell area (um2)       751,806    751,806    753,063    751,806    754,613
=============================  =========  =========  =========  =========  ===========

The derivative's sign-off gives a die of 7,325,792 um2 against its goal of
7,325,000 to 7,326,600 um2, 54.5% utilization over standard cells and macros,
capture register skew of 0.266 ns, a mean capture clock arrival of 2.854 ns
(slow) and 1.181 ns (fast), no DRC, LVS, routing or antenna fault, trigger-out
latency of 4 cycles for every sample and one record per cycle. Its mutants were
caught 28 of 30 and 20 of 20 (survivors 6 and 10, as on the capture engine),
and its coverage is 99.9% of lines and 97.9% of branches.

The derivative's power by group, from ``make deep-power-report`` on its
sign-off folder:

==================================  =========  ========  =========  =======  =====  ======
Group                               Instances  Internal  Switching  Leakage  Total  Share
==================================  =========  ========  =========  =======  =====  ======
Registers                           6,961      11.94     0.49       0.00     12.44  41.8%
Clock tree buffers                  1,399      5.84      5.34       0.00     11.17  37.5%
Logic, repair and hold buffers      23,312     0.55      2.61       0.00     3.17   10.6%
Clock gates                         650        1.28      0.08       0.00     1.36   4.6%
SRAM macros                         12         1.06      0.00       0.01     1.08   3.6%
Spare cells                         614        0.38      0.00       0.00     0.38   1.3%
Fill, decap, antenna and tie cells  267,844    0.00      0.00       0.19     0.19   0.6%
Total                               300,792    21.05     8.52       0.21     29.78  100.0%
==================================  =========  ========  =========  =======  =====  ======

Against the capture engine's 26.7 mW at the same clock, 2.5 of the 3.1 mW
more is clock tree power (11.17 against 8.65 mW), over a die 57% larger.

Release bars
------------

The release part ran in the same checkout from 17:07 to 18:30 (83 minutes),
with at most three sign-offs at once, and all five configurations passed the
release bars, their ``record`` check against the figures just recorded
included::

    SIGNOFF PASS capture_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine_deep: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS capture_engine-polarity: 32 passed; not applicable: levels, faults

The project's own checks ran again before each release run and passed. The
release part left runs/signoff.csv as the sign-off part wrote it.

Capture register skew
---------------------

The derivative's skew check (``make clock-skew``, commit 2dee1d0) came after
commit bd664d1, so neither part of REL13 ran it. Run on REL13's finished
derivative after the run (``make deep-clock-skew deep-clock-skew-bad`` with
``BUILD`` set to REL13's folder, from the main checkout), it passed::

    clock_skew: capture_clk slow, 6668 registers in 4 regions, 2.745 to 3.004 ns, skew 0.259 ns against 0.300 ns
    clock_skew: PASS
    clock-skew-bad: PASS, both broken tables are refused
