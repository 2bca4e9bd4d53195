Sign-off of run REL5
====================

Run REL5 is release 1.1: ``make -j3 signoff`` and then ``make -j3 release``
on a clean checkout of commit a77d449, on 5 threads for each of three jobs,
with an empty ``HOME``. The first rebuilt synthesis, the base layout with its
spare islands and decap cells, the derated change and the polarity change on
the routed base with their patched syntheses, the views of all three
revisions, ran the project's own checks and then the whole sign-off of each
revision with ``--record``. It took 40 minutes, and all three passed::

    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS capture_engine-polarity: 31 passed; not applicable: levels, faults, record

The release run then judged the same layouts against the release bars and
the figures just recorded in runs/signoff.csv::

    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS capture_engine-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS capture_engine-polarity: 32 passed; not applicable: levels, faults

The release part took 45 minutes. Its ``record`` check found every figure
of every revision at its recorded value.

``record`` is not applicable in a run that writes runs/signoff.csv, and
``frozen`` applies to the two changed revisions. No ``[[fault]]`` is listed
and no block is hardened. The kit's extra DRC rules are left out, as
``[decks]`` says, and the DRC deck's notes say that density was not checked
and that the SRAMs are black boxes.

Figures
-------

========================  ============  ============  ============
Figure                    Base          Derated       Polarity
========================  ============  ============  ============
setup slack, all modes    +0.980 ns     +0.941 ns     +0.900 ns
hold slack, all modes     +0.072 ns     +0.072 ns     +0.072 ns
cells after synthesis     25,529        25,620        25,581
standard-cell area        682,296 um2   683,212 um2   682,296 um2
wire length               4.828 m       4.852 m       4.832 m
power, typical corner     37.73 mW      37.74 mW      37.73 mW
IR drop, VDD and VSS (%)  0.119, 0.081  0.119, 0.081  0.119, 0.081
trigger latency           4             4             4, and 4 active low
coverage, lines           99.57%        99.58%        99.58%
coverage, branches        97.88%        98.31%        97.92%
mutants, all and control  29/30, 19/20  29/30, 19/20  29/30, 19/20
========================  ============  ============  ============

The polarity revision's worst setup path is its new one, from the bit's
spare flop through six spare repeaters and the XOR to ``trigger_out``. The
base's and the derated revision's are configuration writes from the command
decoder to the clock gates of pattern comparator 0.

The project's own checks in the same run all passed: scan shift through the
eight chains of the placed netlist (6,364 flops, 69 of them spares) and of
both changed netlists, the four-state reset of the synthesized, placed and
changed netlists, the 16.8-million-cycle overflow run, the derated change
report (118 added, 38 removed, none moved, limit 250) and the polarity
change report (20 spares, 45 nets routed again, only Metal1 to Metal3, Via1
and Via2 changed), each with its refused cases, the spare mapping's refusal
of a change without a free spare flop, the bench runs of both changed
revisions on their netlists (12 of 12 each) and the equivalence of both
changed netlists with their patched RTL.
