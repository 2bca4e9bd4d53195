Back-to-back commands
=====================

Release 2.0 registers the configuration bus once more and makes the decoder
wait until a command has landed (plan, Unit interfaces). The locked bench and
the command order bench were read and run to find which runs send commands
back to back at the port, so that the next command word is offered while the
reply to the one before is still outstanding.

The locked bench
----------------

Every ``send()`` of the locked bench only queues a word, and the host side
offers the next queued word in the host cycle after the one before is taken,
so sends without a ``wait_replies()`` between them go back to back. A monitor
at the ports, outside the project, counted the pairs in every run of
design.json at 8.695 ns and at 6.666 ns, with the same counts at both:

=============  =================================  ==============================================
Run            Write after write to one unit      Lines of the bench
=============  =================================  ==============================================
workload       13 (pattern 11, level 2)           679-681
sequencer      159 (pattern 77, range 4,          739-749, 772-781, 803-805, 838-841, 852-859,
               counter 7, level 71)               883-889
gaps           30                                 905-911
ring           15                                 942-943, 1017-1018
depth          13                                 1055-1056
registers      316 (every register in address     1099, 1102, 1129-1134, 1159-1160
               order, pattern words 0x100 then
               0x101 among them)
resets         148                                1185-1188, 1434, 1441
random 1, 2    710 each                           1498-1528
=============  =================================  ==============================================

No run reads a register right after writing it: the nearest is
``registers``, whose read comes one full pass over about 175 registers after
the write. No run sends ``ARM`` right after a pattern write either, because
the bench's ``arm()`` waits for every reply first. The bench's host runs at
10 ns against 8.695 ns (1.15 capture edges a host edge) in the standard grade
and against 6.666 ns (1.5) in the fast grade. The ``overflow`` run and seeds
other than 1 and 2 were not counted.

The command order bench
-----------------------

``tb/command_order_tb.sv`` covers what the locked bench does not reach. It
is an extra bench of every configuration, so sign-off's coverage and mutant
checks run it at the grade's period (the revisions with their patched models,
below):

========================  ===================================================
Run                       What it sends
========================  ===================================================
``write_after_write``     neighbouring words of a pattern, a range, a counter
                          limit and a level back to back, then reads them
``read_after_write``      every write followed at once by a read of the same
                          register
``arm_after_write``       a pattern and ``ARM`` back to back; the first valid
                          sample after the arm matches only the new pattern
``write_while_draining``  a write while replies drain
``readout_held``          commands with ``readout_ready`` held low
``idle_samples``          commands while the engine samples with no capture
                          armed
``reads_repeated``        the same register read several times in a row
========================  ===================================================

All of them pass on the release 1.1 RTL and on the 2.0 RTL at both periods.
``make command-order-bad`` requires named runs to fail on broken copies of the
RTL, each made by a patch in tests/cases/.

In the revisions
----------------

Release run REL6 (commit 5ca2944) ran this bench with the base model in every
configuration. Its coverage check failed in ``capture_engine-polarity``:
``read_after_write``, ``readout_held`` and ``reads_repeated`` write bit 14 of
``0x002``, which the polarity revision keeps and XORs into ``trigger_out``.
Run by hand on the derated RTL (the patched copy that ``make eco`` writes, in
the simulator with the kit's cell and SRAM models), the same three runs fail
with reads of ``0x002`` that return the stripe-disable field (``1aa5``
against ``02a5``); the other four pass. The bench reads the register map from
the model, so commit 56cb660 kept it to the base revision and the fast grade.

Run REL7 (commit 56cb660) then showed what that cost: the mutant runs of the
polarity revision, without this bench, left alive the three mutants that
``idle_samples`` and ``reads_repeated`` catch in the base (24, 106 and 111 in
mutants.rst). Each revision now runs the bench with its own patched model,
which knows its fields:

================  ==================================================  =========
Revision          Bench files                                         Runs
================  ==================================================  =========
derated           the derated model and the bench as it stands        7 of 7
polarity          the polarity model and the bench with bit 14 of     7 of 7
                  ``0x002`` held at zero in every write
================  ==================================================  =========

The counts are from runs by hand of the simulator on each revision's patched
RTL. The polarity copy holds bit 14 at zero because ``trigger_out`` changes
level 4 to 12 capture cycles after such a write, which this bench does not
model; the polarity runs of the revision's own bench (``polarity_write``,
``polarity_resets``, ``polarity_workload``) test the bit. The hunk is part of
the polarity bench patch, eco/polarity/tb.patch.
