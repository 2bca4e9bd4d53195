Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second reading of the plan
added cases 15 to 19. Cases 20 and 21 came from changes to the plan that the
first layouts called for, and were reviewed the same way. Cases 26 to 28 come
from one reading of the plan for the deep-memory derivative. Each finding below was shown with a failing case. The
table gives the fix, or the reason for none, and the bench run (``+test=NAME``)
or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The store qualifier applied after encoding. Group 0 changes while the
       qualifier is false and group 1 changes once it is true. The record
       names group 1 only, so a decoder keeps the old group 0.
     - blocks function
     - Records are encoded at E3, after the qualifier and the trigger, against
       a last stored sample that changes only with a record.
     - ``sequencer`` (qualifier dropping every other change), ``random``
   * - 2
     - Counter flags a sample late. A level that counts A twice and then
       branches on the reached flag sees a stale flag, and spaced and back to
       back events count differently.
     - blocks function
     - Counts and reached flags are registered at E2 with the level, and the
       flag comes from precomputed compares of the next count.
     - ``sequencer`` (spaced and back to back counts); slow-corner timing of
       the sequencer loop
   * - 3
     - The trigger path ignores ``sample_valid``. A valid A, an idle cycle
       holding A, then C counts A twice; a zeroed idle bus makes false edges.
     - blocks function
     - Valid and live bits travel from E0 to E3, and only valid samples move
       the edge reference, the level and the counts.
     - ``gaps`` (bus held and bus zeroed)
   * - 4
     - The open line is never written at a stop, so with a post-trigger
       depth of 0 the trigger record is lost.
     - blocks function
     - A stop drains E0 to E3 and closes the open line with padding; depth 0
       closes the trigger line right after the trigger record.
     - ``depth`` (stop 1, 2 and 3 cycles after the last change; depth 0)
   * - 5
     - A host reset between two words of a command, or in mid-readout, breaks
       the framing for every later word.
     - blocks function
     - Every command is one word, every answer is one packet, and a host reset
       returns the decoder, the readout and any reply to idle.
     - ``resets``
   * - 6
     - A reset synchronizer in a scan chain clears its domain during shift.
     - blocks sign-off
     - ``test_mode`` passes the reset ports straight through, and synchronizer
       stages stay out of the chains.
     - scan shift simulation; floorplan and scan check
   * - 7
     - The stripe-disable change starts inside a disabled stripe, and counts
       sized for 1,536 lines are wrong for 1,024.
     - blocks function (derated revision)
     - The line sequence gives the first line, the next line and the wrap;
       the ring controller uses pointer equality, never a constant.
     - derated revision bench (``derated``, ``derated_wrap`` and
       ``derated_random`` runs of the derated revision's bench change)
   * - 8
     - The grid misses ``VDDARRAY!``, which lies 45.5 to 191.3 um from the pin
       edge.
     - blocks sign-off
     - Metal5 straps cross the array band of every macro, and ``VDDARRAY!``
       joins ``VDD``.
     - grid stage's power grid check; sign-off grid
   * - 9
     - Metal5 straps cannot feed Metal1 rails, because both run horizontally.
     - blocks sign-off
     - Rails are fed by via stacks at every TopMetal1 crossing, and Metal5
       straps lie over the macros only.
     - grid stage's power grid check; sign-off grid and ir
   * - 10
     - The planned units add up to about 17,000 cells, and six to ten pattern
       comparators cannot reach 31,000.
     - serious
     - Sizes come from the first synthesis, and the parameter is set by rule
       from it.
     - first synthesis count by unit (run record)
   * - 11
     - The limits allow 62,000 cells, twice the planned size.
     - serious
     - No change. The bound is a ceiling, and the planned size, since
       corrected to 32,000 in the plan, is reported against the placed count.
     - size check; the targets table
   * - 12
     - A 3% drop in the block leaves nothing for the chip's grid above it.
     - serious
     - No change. The block is one level and 3% is its figure. The integration
       notes state the assumed feed points.
     - sign-off ir from the stated feed points
   * - 13
     - Hold into the macros needs 0.5 to 1.4 ns on 256 shared data nets.
     - serious
     - The macros' clock pins are clocked early, by an amount set from the
       first clock tree.
     - hold of the SRAM input class after global routing, and at both corners
       in sign-off's slack check (run records first-route,
       read-chain-hierarchy and hold-classes)
   * - 14
     - A twelve-way read OR in the east strip puts 384 read bits beside 128
       write bits in each channel.
     - serious
     - The OR is chained inside each channel, so each carries 64 read bits.
     - global routing with no overflow on any layer (run table), and the
       read chain kept inside each bank (run record read-chain-hierarchy)
   * - 15
     - A delta overflow record updates the last stored sample while the
       qualifier hides a change, so the later qualified sample makes no
       record.
     - blocks function
     - An overflow record restarts the delta count only. A line it opens
       carries the last stored sample.
     - ``overflow``
   * - 16
     - The drain after the post-trigger count writes up to three more lines
       and overwrites the trigger line when the count is near 1,536.
     - blocks function
     - The post-trigger count ends the capture with the write of its last
       line and later records are dropped. The capture also ends before the
       trigger line would be written again.
     - ``depth`` (depths 1,534 and 1,535 with a change in every cycle)
   * - 17
     - A reached flag drops when the counter passes its limit, so A, A, A, A,
       B with a limit of 3 never fires.
     - blocks function
     - A counter holds at its limit.
     - ``sequencer``
   * - 18
     - Channels that equal the last stored sample at ``ARM`` are never
       recorded, and the first delta reaches into the previous capture.
     - blocks function
     - The first record after ``ARM`` is a start record with all four groups
       and a delta of zero.
     - ``ring`` (re-arm on unchanged channels)
   * - 19
     - In the derated revision, a field change between capture and readout
       makes the readout start inside a skipped stripe and never end.
     - blocks function (derated revision)
     - A write that changes the field empties the ring.
     - ``derated`` run of the derated revision's bench change
   * - 20
     - The ring controller in the south band. The field blocks Metal2 to
       Metal4, so its write data and read return reach the channels only
       through the two column gaps, and 14% of the die is over 115% routing
       demand.
     - serious
     - The ring controller sits in the west region beside the packer, and
       write data enters each channel from its west end.
     - run record ring-controller-region; global routing without overflow
   * - 21
     - A readout FIFO of 8 words. The pointer round trip through both
       synchronizers is longer than 8 host cycles, so a long readout stalls
       for about 400 host cycles and cannot run at one word per cycle.
     - minor
     - The readout FIFO holds 16 words.
     - bench: readouts of 100 lines or more must deliver one word per host
       cycle

Release 1.1
-----------

Release 1.1 adds spare cells to the base layout and the polarity revision, a
metal change that uses them. The findings of its review on that revision
follow, each shown with a failing case and numbered as in that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - The polarity flop placed in the east strip, away from its decode. The
       write decode of 0x002, which enables the clock gate of the ring
       configuration register, and its read select exist only in
       ``ring_controller`` in the west. Tapped from the east, they need 1.2
       to 2.5 mm of spare repeaters after a bus that already arrives at about
       7.1 ns, so the enable arrives 0.3 to 1.5 ns late. Building the decodes
       again in the east takes about 20 spare gates.
     - blocks sign-off
     - The spare flop beside ``ring_controller`` holds the bit, with its
       enable and read-back local. Only its static output crosses to the
       east, through the south band's spare repeaters (about 3.5 ns).
     - sign-off timing of the polarity revision; the change report's spare
       cells by island
   * - 16
     - A capture reset asserts the active-low trigger. With the bit set the
       port idles high. A capture reset clears E4 and the bit, so the port
       falls and stays low after the release until the host writes 0x002
       again, one long false trigger.
     - blocks function
     - The port is E4 XOR the bit, so it keeps its idle level while E4 is in
       reset. The bit is kept through a capture reset alone or a host reset
       alone, and cleared only while both are asserted, because its reset
       pin is driven from the OR of the two synchronized resets.
     - ``polarity_resets`` of the polarity revision's bench (a capture reset
       alone, a host reset alone and both, with the bit set, in
       mid-capture, with a command in the first cycle after each);
       four-state reset simulation of the changed netlist
   * - 17
     - A polarity write during a capture cuts or invents a pulse. The write
       lands while the trigger is in E3, and the port shows 0, 0, 1.
     - serious
     - No change. Every write while armed is already refused with error 3.
       What is left is a write just after a capture ends with a pulse still
       in E3 or E4 (post-trigger depth 0), which needs a test. Software that
       rewrites the register with bit 14 clear selects the active-high level
       by definition, as the integration notes state.
     - ``polarity_write`` (post-trigger depth 0, a write of bit 14 in the
       first cycle in which a write is accepted after the capture ends)
   * - 18
     - Equivalence of the polarity flop. A patch that adds bit 14 to the
       gated ring configuration register gives a reference flop on a gated
       clock with D = data, against a spare flop on a free-running leaf with
       a multiplexer, under another name.
     - serious
     - The patch writes the bit as a register of its own, with an explicit
       enable on the free-running clock, as the spare flop is built. The
       project's own proof needs each spare matched to its register by
       name, so that mapping is kept with the patch and the proof fails when
       the mapping chooses other spares. Sign-off proves clock gates as
       enables and needs no entry for unused spares.
     - sign-off equivalence of the polarity revision; the project's own
       equivalence proof of the changed netlist

Release 2.0
-----------

Release 2.0 adds the fast grade, the same block closed at 150 MHz on one base
layout. The findings of the review of that plan follow, each shown with a
failing case and numbered as in that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - The pipelined configuration bus writes the next command's data, and
       later commands overtake a write. A register that loads the bus of a
       later cycle takes the second of two back-to-back writes to one
       pattern; a read right after a write returns the old value; an arm
       right after a write compares the first sample with the old pattern,
       and the derated revision accepts arm with all three stripes disabled.
     - blocks function
     - The bus moves as one word through ``config_stage``, and each unit
       registers its write strobe together with its data. The decoder
       replies to a write, an arm or a read only once it has landed, and
       decodes nothing before it has replied, so no command overtakes an
       earlier one.
     - ``write_after_write``, ``read_after_write`` and ``arm_after_write``
       of the command order bench at 8.695 and 6.666 ns, and
       ``make command-order-bad`` on broken copies; the locked bench's
       ``registers``, ``sequencer`` and ``random`` runs, which send writes
       back to back at both clock ratios (runs/trial-150.rst); the derated
       revision's bench on the 2.0 RTL
   * - 20
     - A shorter clock tree moves every port at the chip, which balances its
       tree to the block's insertion delay, and the block's sign-off cannot
       see it, because port budgets count from the mean arrival.
     - serious
     - The capture tree keeps its insertion delay at or below release 1.1's
       (a trunk for each region was tried and dropped, runs/trial-150.rst),
       and the new insertion delays are given in the Liberty views and the
       integration notes.
     - runs/release-2.0.rst (insertion delay and skew by region, 1.1
       against 2.0); doc/integration.rst; the views held by sign-off's
       ``rebuilt`` check
   * - 21
     - The changed revisions cannot be rebuilt by their own scripts: both
       RTL patches hook the configuration write and read paths that 2.0
       rewrites, and the polarity change used all three spare flops of the
       ring controller's island, so one more flop finds no spare.
     - serious
     - Both patches are redone on the 2.0 RTL, the polarity change is mapped
       again, and the ring controller's island holds five flops, the four
       that the change needs and one to spare.
     - the derated change report (limit 250) and the polarity change report
       (metal only) on the 2.0 base; the spare mapping of the polarity
       change; sign-off of both revisions

Release 2.1
-----------

Release 2.1 gates the clocks of held registers to bring the power of both
grades under their goals, with nothing changed at the ports. The findings of
the review of that plan follow, each shown with a failing case and numbered
as in that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - The clock trees move at the chip. Gates are added to both trees and
       the trees rebuilt, bounded only by "no worse" than release 2.0's
       insertion delay, so a shorter tree clocks the block's registers
       earlier than the chip expects, and a longer one eats the hold margin
       of inputs with no minimum delay. The host tree was not bounded.
     - serious
     - The mean register arrival of both clocks at both corners is to stay
       within 50 ps of release 2.0's. The gates are split into copies of
       one leaf cluster (plan, Clock gating), and the routing stage trims
       each clock at its port to release 2.0's mean. The host clock meets
       the bound (+28 and +11 ps); the capture clock does not (+145 ps slow,
       +56 ps fast) after three approaches, so the views and the
       integration notes give its new arrival as a change at the ports,
       and the item stays open.
     - ``make clock-regions`` against run REL10 at both corners
       (runs/clock-gating.rst, runs/release-2.1.rst); doc/integration.rst;
       the views held by sign-off's ``rebuilt`` check
   * - 23
     - The polarity bit's path to ``trigger_out`` was budgeted against the
       period, where the 4.8 ns output delay leaves 8.695 - 0.261 - 4.8 =
       3.63 ns.
     - serious
     - The path is budgeted against the 3.63 ns of the output budget. The
       polarity change report gives its slack, and fails without the path
       or with a negative slack.
     - the polarity change report on the 2.1 base; sign-off timing of the
       polarity revision; ``make polarity-changes-bad`` (missing path,
       0.5 ns more output delay)
   * - 24
     - The polarity bit clears when one domain's reset follows the other's
       within two capture cycles, because the two synchronized resets
       overlap inside the block where the ports do not, and an active-low
       pad then sees a trigger until the host writes the bit again.
     - serious
     - The bit's reset is the overlap of the two reset ports, asserted
       asynchronously and released through two capture-domain stages of
       its own on spare flops of the ring controller's island, which
       keeps one flop to spare.
     - ``make polarity-reset-bench`` (capture reset released and host reset
       asserted one and two cycles later, both orders, and a sweep) and
       ``make polarity-reset-bench-bad`` on release 2.0's change; the same
       runs in the polarity revision's sign-off
   * - 25
     - The plan gave the readout FIFO two depths, 8 and 16 words. At 8 the
       named gates leave the fast grade at 40.7 mW against 40.0 mW.
     - minor
     - The FIFO is 16 words deep as built, and the plan says so once. The
       packer and write staging gates are built too.
     - power breakdown by group and unit of the 2.1 base at both grades
       (runs/release-2.1.rst)
   * - 26
     - A capture tree with a trunk for each region, as the first plan for
       the derivative had it. Release 2.0's run T3 built that and reached
       0.99 ns of skew against 0.18 ns for one tree, with -0.79 ns setup
       and -0.55 ns hold at the tree stage, because the tree builder does
       not balance a region's gated branches against the rest of the
       region. The derivative has about 650 gate copies and a die 25% wider.
     - serious
     - One tree from the port as in release 2.1, with gate copies beside
       their registers and each macro pair on a tap of its own. Skew is
       measured against 0.30 ns from the first tree on.
     - ``make clock-regions LEVEL=capture_engine_deep`` on the trial and
       final layouts at both corners (runs/deep-layout.rst); sign-off's
       clock figures of ``capture_engine_deep``
   * - 27
     - Parameterizing the shared RTL breaks the released revisions. The
       derated and polarity patches apply without fuzz, and their context
       lines hold the widths and constants that the parameter replaces, so
       the patch steps stop and neither revision can be built.
     - serious
     - Both RTL patches and the bench patch are rebased onto the
       parameterized RTL, hunk for hunk. The capture engine's netlist is
       compared with release 2.1's; it differs only in the twelve macro
       instance names, so the base is rebuilt, and the rebuilt layouts
       equal release 2.1's once the names are mapped back. All four
       configurations are signed off again with their methods and limits
       unchanged.
     - ``make eco-rtl``, ``make polarity-rtl``, ``make eco-tb`` and
       ``make polarity-tb`` (no fuzz, no offset); the netlist and DEF
       comparison in runs/deep-rtl.rst; sign-off of all four
       configurations of the capture engine
   * - 28
     - The read window of the 1024x64 at 115 MHz was overstated as about
       0.7 ns before the clock advance, leaving out the read enable
       (0.14 ns) and the read register's setup (0.32 ns).
     - minor
     - The plan gives 8.695 - 0.261 - 7.68 - 0.14 - 0.32 = +0.29 ns before
       the advance (Deep-memory derivative, SRAM timing), and the advance
       is sized for that margin and the macros' hold windows.
     - worst paths of the derivative's sign-off at the slow corner, SRAM
       read group
