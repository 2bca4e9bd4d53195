Mutants
=======

The first mutant run of the bench (nine runs) caught 25 of 30 mutants drawn
over all modules, under the bar of 26. The survivors and the tests that now
catch three of them:

===========================================  =======================================
Survivor                                     Test added
===========================================  =======================================
``trigger_out`` never reset                  capture reset inside a trigger pulse
count holding register loaded by any read    reads of the limits around a carry
                                             into bit 16
``!arm`` dropped from the packer's write     repeated ``ARM`` across the end of a
                                             capture with records in flight
===========================================  =======================================

The run after the change (commit 84361ef, six comparators) caught 27 of 30 in
all modules and 18 of 20 in control logic, and coverage reached 99.6% of lines
and 98.2% of branches. Five survivors remained:

- The command FIFO's ``read_active`` synchronizer stuck at 1, and the first
  stage of the host stream reset synchronizer stuck at 1. Both move the rise of
  ``command_ready`` after a reset, which the specification left free.
- The last state of the memory test taken as any other state for its step
  count, which changes the count only while the test makes no request.
- ``line_has_trigger`` and ``stop_request`` without reset. The second shows
  only when a host reset falls in the cycle between the decode of ``STOP`` and
  its arrival at the ring controller, which the specification did not fix.

Open behaviour settled
----------------------

The capture engine interface, section "Resets", now fixes both open points as
the RTL behaves.

A host reset resets the command decoder but not the ring controller, so a
``STOP`` that has not reached the ring controller when ``host_rst_n`` falls is
lost and the capture goes on. A ``STOP`` that has reached it is carried out and
only its ack is lost. The rule is that a ``STOP`` never takes effect after
``host_rst_n`` has fallen. With the ``STOP`` timing of 4 to 12 capture cycles,
which the section "Commands" now gives beside that of ``ARM``, a fall less than
4 cycles after the word discards the ``STOP`` and a fall 12 or more cycles
after it lets the ``STOP`` complete.

Both resets reach the stream FIFOs through one combined reset. From the later
release, the write side of the command FIFO leaves its reset after two host
edges, the read side goes active at the third capture edge, and its state
crosses two host flops before ``command_ready`` rises. ``command_ready``
therefore rises at the fifth host edge when the third capture edge comes before
the third host edge, and at the sixth otherwise. The stuck ``read_active``
synchronizer raises it at the third host edge. The stuck first stage raises it
at the fourth, but only when the third capture edge comes before the second
host edge, which needs a host release just after a rising edge with a capture
edge close behind.

Tests added
-----------

Both tests are steps at the start of the ``resets`` run.

==============================  ======================================================
Step                            Checks
==============================  ======================================================
``command_ready`` after nine    the host edge at which ``command_ready`` rises, against
releases                        the rule and the edges seen in the run, and a command
                                offered during the reset, which must wait and then be
                                answered
host reset across a ``STOP``    the status after the reset against the bounds of 4 and
in flight                       12 capture cycles, and the ring against the model with
                                or without the ``STOP``, whichever the status names
==============================  ======================================================

The nine releases are one of ``host_rst_n`` 0.1 ns after a rising edge of
``host_clk`` that a capture edge follows within 0.2 to 2 ns, three of each
reset alone at a falling edge of its clock, and one of each order with both
resets asserted. The first one also checks that the third capture edge came
before the second host edge, so that it shows the stuck first stage.

The ``STOP`` sweep drops ``host_rst_n`` at each of 13 falling edges of
``capture_clk`` after the ``STOP`` word, with a changed sample taken at the
rising edge that follows the fall. The bench keeps a copy of the model without
the ``STOP`` until the status read after the reset shows which one to follow.
In the sweep, falls up to 4.85 capture cycles after the word discarded the
``STOP`` and falls from 5.94 cycles on carried it out. The ``resets`` run grew
from 469 to 487 us of simulated time, about 0.2 s.

Mutants 8, 11 and 108 of the draw now fail as follows::

    8:   BENCH FAIL resets at 333.750 ns: host_rst_n released at a rising edge: command_ready rose at host edge 3 after the release, expected 5
    11:  BENCH FAIL resets at 343.750 ns: host_rst_n released at a rising edge: command_ready rose at host edge 4 after the release, expected 5
    108: BENCH FAIL resets at 9618.700 ns: readout word 33 expected 00000000af1804eb seen 000008b1af1804eb

Mutant 108 carries out the ``STOP`` at the fall 4.85 cycles after the word,
and the last line then holds the sample taken after the fall.

Each new check was also seen to fail on a bad input: a sweep cut to three
falls and a host release without the close capture edge both fail their
reach checks, and a model window of 7 to 12 cycles fails the sweep at 5.94
cycles.

Results
-------

Both runs are ``signoff run signoff/capture_engine.toml --only
lock,design,bench,coverage,mutants`` at commit c31a011, before and after the
bench change:

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Mutants, all modules          27 of 30    29 of 30
Mutants, control logic        18 of 20    19 of 20
Lines covered                 99.57%      99.57%
Branches covered              97.88%      97.88%
RTL simulation, all runs (s)  10.8        10.4
============================  ==========  ==========

The simulation time is wall time and moves with the load of the machine.

Two survivors remain, and both are equivalent:

- ``line_has_trigger`` without reset. The ring controller reads it only
  together with ``line_write``, which has its reset and is low throughout a
  capture reset and in the first cycle after it. Its next value is zero at
  every edge at which the packer writes no line, and the packer writes none
  during the reset or in the cycle after it, because the fill count and the
  staged record are reset. So the first edge inside the reset clears the flop,
  and a capture reset lasts at least four capture cycles (capture engine
  interface, section "Resets"). Without any edge inside the reset, the first
  edge after it clears the flop while ``line_write`` is still low.
- The last state of the memory test taken as any other state for ``step``.
  The step count then runs on through that state and may stay nonzero in idle.
  It reaches the SRAMs only through the request bank and the write flag, which
  the ring controller takes only while the test makes a request, and the test
  makes none in its last state or in idle. Reads are issued only in the read
  phases, and the bank of a read is compared only where the read was issued.
  The next start clears the count.

Release 2.0
-----------

The mutant run on the release 2.0 RTL (commit cb8e8d3), with its staged
configuration bus and the decoder's waits, caught 28 of 30 in all modules
and 18 of 20 in control logic. Three mutants survived that release 1.1's
bench had caught or that had not been drawn:

- 24, ``arm_request`` inverted in the idle state of the ring controller's
  ``capture_open``, and 106, the constant of ``capture_end`` inverted there.
  Both leave ``capture_open`` high while the engine is idle. Release 1.1's
  ``random`` run with seed 2 had caught both by chance, through a counter
  read and ``trigger_out`` while idle, and the new command timing takes that
  run another way.
- 111, a level's store pattern strobe taken on any staged address of its
  register, reads included. The register then reloads the unit's last write
  data on a read.

The command order bench got two runs for them. ``idle_samples`` drives
samples that match the trigger while the engine is idle (after reset, and
after a capture ended by its count and by ``STOP``), and checks
``trigger_out`` in every cycle and the status and a counter after each phase.
``reads_repeated`` writes each of the 165 writable registers, writes another
register of the same unit, and reads the first one twice.

========================  =============  =============
Figure                    2.0, before    2.0, after
========================  =============  =============
Mutants, all modules      28 of 30       29 of 30
Mutants, control logic    18 of 20       20 of 20
Lines covered             99.63%         99.63%
Branches covered          98.49%         98.49%
========================  =============  =============

The memory test's step count (the second survivor above) still survives and
is equivalent as argued there. The first, ``line_has_trigger`` without reset,
was not drawn in these runs.

The revisions in release 2.0
----------------------------

Sign-off draws the mutants of each revision from its own patched RTL. In run
REL7 (runs/signoff-rel10.rst) the polarity revision ran without the command
order bench, and mutants 24, 106 and 111 above survived there, with the
memory test's step count (8) and one mutant of the revision's own logic (18).
With the command order bench in both revisions, run REL10 left only these
survivors:

===========  =========================================================
Revision     Survivors
===========  =========================================================
derated      8, the memory test's step count
polarity     8, and 18: ``capture_host_reset_first`` never reset
===========  =========================================================

Mutant 18 takes the reset off the first of the two capture-domain stages of
the host reset, which only the polarity revision has; the second stage keeps
its reset. The bit's own reset is the OR of the synchronized capture reset and
the second stage, so it is asserted only while both are low. Without the
first stage's reset, the second stage can rise one capture edge after
``host_rst_n`` rises instead of two. That moves the end of the host reset, as
the bit sees it, one edge earlier, and changes the bit only when the capture
reset is asserted within that edge, less than four capture cycles after
``host_rst_n`` rises. There the capture engine interface (section "Polarity
revision") lets the bit be cleared or kept. Everywhere else the bit's reset is
the same, so the mutant changes nothing that the specification fixes, and no
bench run can require it to fail. It stays listed as equivalent.

At the release bars
-------------------

At the release bars sign-off counts the design's own bench alone, the locked
one, and leaves the command order bench out. The release part of run REL10
passed every mutant bar, with these survivors of the locked bench:

===========  ================  ================  ==========================
Config       All modules       Control logic     Survivors
===========  ================  ================  ==========================
fast grade   29 of 30          19 of 20          8; 111
base         28 of 30          18 of 20          8, 24; 106, 111
derated      28 of 30          18 of 20          8, 24; 106, 111
polarity     27 of 30          18 of 20          8, 18, 24; 106, 111
===========  ================  ================  ==========================

Mutants 24, 106 and 111 are the three that the command order bench was
written for (above); sign-off's own runs, which count it, caught them in
every configuration. At 6.666 ns the locked bench's random runs happen to
catch 24 and 106 as well. The locked bench cannot change in release 2.0, so
this gap stays: the release bar rests on the locked bench, and what catches
these three is the command order bench.

Release 2.1
-----------

The gated RTL of release 2.1 (commit 8255a5c) was run with ``signoff run
signoff/capture_engine.toml --only coverage,mutants``, with the command order
bench as the base revision's sign-off runs it. It caught 28 of 30 in all
modules and 20 of 20 in control logic:

========================  =============
Figure                    2.1
========================  =============
Mutants, all modules      28 of 30
Mutants, control logic    20 of 20
Lines covered             99.6% (816 of 819)
Branches covered          97.7% (333 of 341)
========================  =============

Three of the eight branches not covered are new: the last ``else`` of the
packer's open line words and line data and of the write staging, which only
a clock with ``scan_en`` high reaches. The locked bench holds ``scan_en``
low.

Mutants 4 (the packer's word overlap compare) and 23 (``word_load`` stuck at
0) in the gated logic were caught by the ``sequencer`` run, and mutant 106
(``!rst_n`` stuck at 0 in the enable of ``line_data_gate``) was proved
equivalent. Two survive:

- 6, ``~rst_n`` stuck at 1 in the enable of the SRAM read gate. The gate is
  then always open, which is the ungated register, so no output can show it
  and sign-off's proof did not finish within its minute. The clock gate
  checks catch it in the project's own runs (``make clock-gate-checks-bad``,
  case ``sram_open``): a shut-when-idle assertion fails in the ``workload``
  run. Sign-off cannot count that catch, because its mutant runs simulate
  the flattened design, where the checks' bind has no module to bind to.
- 10, the memory test's step count, equivalent as argued above.

The checks stand in ``tb/clock_gate_checks.sv``, bound into the gated units.
Sign-off's design check refuses a bench file that binds into the design
(``bench/inside``), so the checks run in ``make clock-gate-checks``, which
takes every run of the locked bench and of the command order bench at both
grades' periods, and not in sign-off's own bench runs.

Sign-off's own mutant runs in run REL11 (release 2.1), with the command order
bench, drew the same two survivors, 6 and 10, in the fast grade, the base,
the derated revision and the polarity revision (its second run): 28 of 30 in all modules and 20 of 20 in control
logic (4 more proved equivalent, 1 set aside), with 99.6% of lines and 97.7%
of branches covered.
