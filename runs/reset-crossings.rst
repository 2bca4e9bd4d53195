Reset crossings and the sequencer after a capture's end
=======================================================

Three faults of the RTL of release 3.0 were found against the interface
description and the integration notes. All three sat in every released
layout, so the RTL was mended once, every layout was built again from
synthesis, and every configuration was signed off again in run REL14
(runs/signoff-rel14.rst).

Faults and mends
----------------

A host reset cleared the capture side of the streams (command FIFO read side,
decoder, configuration stage, memory test, readout engine and readout FIFO
write side) at once, through the asynchronous clear of its reset
synchronizer. The units that take the staged configuration bus, the memory
test's requests and the readout's pointer moves are not cleared by a host
reset, so a host reset falling shortly before the capture edge at which a unit
takes a strobe could reach that unit's inputs part way: a write landing in
part or in another register, a changed stripe field in the derated revision,
or an ARM or STOP moving the capture state without its flush. The capture side
of the streams is now reset at a capture edge (commit d762131). The reset
synchronizer has a third stage without a clear, which takes the first stage
at every edge, so the synchronous reset is asserted at the second capture edge
after the port falls and released at the same edge as before. The FIFOs take
a parameter per side, and the synchronizer stages of a synchronously reset side
run without reset, so no gate sits in front of a first stage.
``command_ready`` and ``readout_valid`` still fall with the port, from the host
side.

In the polarity revision, the trigger polarity bit loaded ``polarity_data``
under ``config_write``, both cleared at once by a capture reset that the bit
must survive. The bit now loads from ``polarity_data`` and a strobe of its own
(``polarity_write``), both on the bit's own reset and taking the staged bus,
at the same edge as before.

After a capture ended by its post-trigger count, the sequencer still evaluated
the two live samples in E0 and E1, so the level, counter 0 and ``trigger_out``
moved after a status read had shown the engine idle. Evaluation is now gated
with ``armed``.

Tests
-----

The four-state reset crossing runs (``make reset-crossing`` and
``make polarity-reset-crossing``, tests/reset_crossing/README.rst) drive the
reset port to X across the capture edge at which a command turns, and resolve
every unknown flop and clock gate latch at random after each edge, 16 seeds
per case on the synthesized netlists:

=========================  =====================  ================
Case                       RTL of release 3.0     Mended RTL
=========================  =====================  ================
pattern write (0x105)      14 of 16 seeds fail    0 of 16
STOP while armed           10 of 16               0 of 16
ARM                        11 of 16               0 of 16
derated stripe write       7 of 16                0 of 16
polarity, capture reset    16 of 16               0 of 16
=========================  =====================  ================

Their bad cases put the asynchronous clear of the staged bus, and the old
polarity load, back into the mended RTL, and fail in 16 of 16 seeds.

The bench run ``ending`` reads the status and counter 0 back to back through
the end of 28 captures. On release 3.0's RTL it failed in 6 of the 28, with an
idle status showing level 0 and a later one level 1. The bench run ``cutoff``
cuts every command with a host reset at offsets of up to 20 capture cycles
after its word (32 for ``READOUT``), at both grades and several clock phases.
On the mended RTL no cut left a command in part, changed anything else or
hung the engine, and the turn between discarded and carried out fell at 4.1
to 5.0 capture cycles for ``WRITE``, ``ARM``, ``STOP`` and ``MEMTEST``. The
interface description gives 4 to 6, to leave room for the synchronizers.

Because a ``STOP`` that a host reset does not discard can now take effect up
to two capture edges after the fall, the ``resets`` run's STOP-in-flight
part accepts the effect edge up to the second edge after the fall and checks
that exactly the samples after it are left out.

Not run: the reset crossing runs on the placed and routed netlists and on the
derivative (the bench instantiates ``capture_engine``), a reset crossing at
the rated clock periods (the bench runs ``capture_clk`` at 8.75 ns), and
metastability that lasts into the next cycle. The ``ending`` run finds the old
fault only where a status read lands in the one or two cycles after the end.

Layouts
-------

Every layout was built again from synthesis at commit d762131 and later, with
the flow unchanged apart from the route stage's slew repair below, and REL14
rebuilt the same files from a clean checkout. Synthesis gives 23,272 cells,
291 more than release 3.0's, most of them the gates of the synchronous reset
in front of the stream logic's registers.

==================================  ============  ============
Figure, capture engine base         3.0 (REL13)   3.1 (REL14)
==================================  ============  ============
setup at 150 MHz, sign-off          +0.090 ns     +0.048 ns
setup at 115 MHz, sign-off          +2.058 ns     +2.016 ns
hold                                +0.071 ns     +0.065 ns
cells placed                        29,814        30,380
cells routed with spares            33,771        33,891
hold buffers                        404           364
standard-cell area                  751,806 um2   758,049 um2
capture mean arrival, slow, fast    2.538, 1.055  2.560, 1.068 ns
host mean arrival, slow, fast       1.413, 0.609  1.366, 0.580 ns
==================================  ============  ============

The derated change on the new base adds 137 cells and removes 30, and moves
none (``make eco-changes``, against 154 and 58). The polarity change was
mapped again onto the new base's spares and takes 40 of them, five flops
among them, where release 3.0's took 28. The bit's strobe stage is a fifth
spare flop of the ring controller's island, the last one there, and the
new revision value is built in front of the decoder's reply registers, which
now take the synchronous reset, from gates of the decoder's, the trigger
output's and four south islands. The change is still metal only, on Metal1 to Metal3 with Via1 and
Via2, and its spare map is kept in eco/polarity/registers.txt.

The derivative's first layout of the mended RTL left one net, the combined
reset's gate into the test-mode choice of the host stream reset, driven by a
NAND3 of drive 1 over a 1.3 mm detour of the global routes, with three pins
at 2.91 ns against a slew limit of 2.51 ns, which sign-off's electrical
check refused. The route stage now buffers such nets beside their driver
after its repair rounds (commit d002a70). The derivative's net took one
buffer, and the capture engine's base has no such net, so its files did not
change. The derivative's capture tree came out shorter than release 3.0's:
mean arrival 2.436 against 2.866 ns at the slow corner, skew 0.225 against
0.259 ns.

The routed base's lost-gate case, the clock leaves of counter 2's
``limit_high[15:12]`` hung above their gate, now gets no answer from the
equivalence job on both levels (exit 2 after about nine minutes, with the
four registers named as suspects and no trace to a port), as the derated
revision's has since release 2.1. A retry with both reset ports held low for
four cycles at the start was stopped after eleven minutes without an answer.
The case stays as ``make equiv-routed-lost-gate``, a listed miss run on its
own, and the routed jobs' bad case in sign-off is now a flop hung on the
other clock's tree (``tests/cases/wrong_clock_tree.py``), which the job
refuses in 34 s, naming the flop.
