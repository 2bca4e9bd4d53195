Sign-off of run REL3
====================

Run REL3 is ``make signoff`` on a clean checkout of commit 91690d7, on 8
threads, with ``--record``. It rebuilt synthesis, the layout and the views of
the base, the derated change on the routed base with its patched synthesis
and views, ran the project's own checks, and then the whole sign-off of both
revisions. It took 71 minutes. Both revisions passed:

::

    SIGNOFF PASS capture_engine-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS capture_engine-eco: 31 passed; not applicable: levels, faults, record

``record`` is not applicable in a run that writes runs/signoff.csv, and
``frozen`` applies to the derated revision alone. No ``[[fault]]`` is listed
and no block is hardened. The kit's extra DRC rules are left out, as
``[decks]`` says.

Figures
-------

========================  ============  ============
Figure                    Base          Derated
========================  ============  ============
setup slack, all modes    +1.153 ns     +1.017 ns
hold slack, all modes     +0.070 ns     +0.070 ns
cells after synthesis     25,529        25,620
standard-cell area        673,950 um2   675,323 um2
wire length               4.817 m       4.842 m
power, typical corner     37.36 mW      37.38 mW
IR drop, VDD and VSS      0.041, 0.097  0.041, 0.099
coverage, lines           99.57%        99.58%
mutants, all and control  29/30, 19/20  29/30, 19/20
========================  ============  ============

Slack by mode and corner of the base (ns):

::

    setup/func/slow_1p08V_125C   1.1531  command_decoder.command[20] to a sequencer clock gate
    hold/func/fast_1p32V_m40C    0.07018 command_fifo.read_pointer_synchronizer stage to stage
    setup/shift/slow_1p08V_125C  2.3873  readout_fifo.storage[12][53] to readout_fifo.read_data[53]
    hold/shift/fast_1p32V_m40C   0.07018 the same synchronizer pair
    removal/func/fast_1p32V_m40C 0.59382 capture_stream_reset_synchronizer to the command FIFO
    recovery/func/slow_1p08V_125C 2.1053 capture_reset_synchronizer to record_packer.line_data[92]

The project's own checks in the same run all passed: scan shift through the
eight chains of the placed and the changed netlist, the four-state reset of
the synthesized, placed and changed netlists, the 16.8-million-cycle overflow
run, the change report (147 added, 38 removed, 0 moved, limit 250) with its
two refused cases, the derated bench on the changed netlist (12 of 12 runs)
and the equivalence of the changed netlist with the patched RTL.
runs/worst-paths.rst gives the worst paths of each clock, and eco-timing.rst
the derated revision's.
