Capture engine interface
========================

The capture engine (`capture_engine`) takes one sample of 64 channels in every
capture cycle from the pad front end on its west edge, records each change as a
timestamped record in a ring of twelve SRAMs, and runs an eight-level trigger
sequencer on the same samples. You configure it, arm it, stop it and read the
ring back through two streams on its east edge, which run on the host clock.
This page gives everything that you can see at the ports and registers. The
floorplan, the pipeline inside and the derived sizes are in the plan.

Ports
-----

=================  =====  ===  ===========  =========================================
Port               Width  Dir  Clock        Use
=================  =====  ===  ===========  =========================================
``capture_clk``    1      in                capture clock, up to 115 or 150 MHz
``capture_rst_n``  1      in   async        capture domain reset, active low
``host_clk``       1      in                host clock, 100 MHz, asynchronous
``host_rst_n``     1      in   async        host domain reset, active low
``sample_valid``   1      in   capture_clk  the sample bus holds a sample
``sample_data``    64     in   capture_clk  channel 0 in bit 0
``command_valid``  1      in   host_clk     command word offered
``command_data``   32     in   host_clk     command word
``command_ready``  1      out  host_clk     command word taken when valid and ready
``readout_valid``  1      out  host_clk     readout word offered
``readout_data``   64     out  host_clk     readout word
``readout_ready``  1      in   host_clk     readout word taken when valid and ready
``trigger_out``    1      out  capture_clk  one-cycle pulse for each trigger
``scan_en``        1      in                scan shift enable, low in functional mode
``test_mode``      1      in                test mode, low in functional mode
``scan_in``        8      in                scan chain inputs
``scan_out``       8      out               scan chain outputs
=================  =====  ===  ===========  =========================================

Both streams follow the usual valid/ready rule: a word moves on a rising edge of
``host_clk`` at which both valid and ready are high. Once ``readout_valid`` is
high, it stays high and ``readout_data`` stays unchanged until the word is taken.
The sample bus has no ready signal: the engine takes a sample at every rising
edge of ``capture_clk`` at which ``sample_valid`` is high.

``scan_en``, ``test_mode`` and ``scan_in`` must be held low in functional mode.
``scan_out`` is low in functional mode.

The engine comes in two speed grades: the standard grade runs ``capture_clk``
at any frequency up to 115 MHz and the fast grade at any frequency up to
150 MHz, with ``host_clk`` at 100 MHz in both. The two grades behave the same
at every port and register. Figures on this page in capture cycles hold for
both, and the fast grade only shortens the cycle. Below the rated frequency a
few figures in host cycles change, as given for ``command_ready`` under
Resets and for the readout under Timing of events.

Resets
------

You can assert and release each reset port at any time, asynchronously to its
clock, because each release passes a two-flop synchronizer in its own domain.
Hold a reset low for at least four cycles of its own clock.

A capture reset (``capture_rst_n`` low) returns the whole capture domain to its
reset state: every register below takes its reset value, capture stops, the
ring is emptied, and the engine ignores the sample bus. ``trigger_out`` is low.
After ``capture_rst_n`` rises, the first sample taken is the one at the third
rising edge of ``capture_clk``, or the fourth where the release falls within a
setup time of an edge.

A host reset (``host_rst_n`` low) returns the command decoder, the readout and
any reply not yet sent to idle. A reply or a readout that was under way is
discarded, and the command that it answered counts as completed. The
configuration, the trigger sequencer, the capture in progress and the contents
of the ring are kept.

A ``WRITE``, ``ARM`` or ``STOP`` that a host reset cuts off is carried out in
full or not at all, and nothing else changes. A discarded command acts as if
it had never been sent, and one that is carried out loses only its reply. A
``MEMTEST`` that is carried out starts and then stops at the reset without
its result packet, leaving the ring empty and the SRAM contents undefined. A
``READOUT`` is discarded when ``host_rst_n`` falls before its readout end
packet has been taken, and the ring is kept. When no earlier command is
waiting or being answered, the outcome follows from the time between the
command word and the fall of ``host_rst_n``:

=================================  ====================================
Time from the word to the fall     ``WRITE``, ``ARM``, ``STOP``, ``MEMTEST``
=================================  ====================================
less than 4 capture cycles         discarded
4 to 6 capture cycles              discarded or carried out
6 capture cycles or more           carried out
=================================  ====================================

An ``ARM`` or ``STOP`` that is carried out can take effect after
``host_rst_n`` has fallen, at the second rising edge of ``capture_clk`` after
the fall at the latest, or the third where the fall comes within a setup time
of an edge. A ``STOP`` can therefore leave out samples taken from the third
edge after the fall on (the fourth). Read the status register after the reset
to learn whether the capture still runs.

Either reset empties both stream FIFOs. ``readout_valid`` stays low while
either side of its FIFO is in reset. ``command_ready`` is low from the
assertion of either reset until the rising edge of ``host_clk`` given below. A
command offered earlier waits, and the first command taken is answered
normally, with its reply as the first word on the readout stream.

Both resets reach the stream FIFOs through one combined reset, so only the
later of the two releases counts, and a reset of one domain alone counts as
released last. Counted from that release, ``command_ready`` rises at rising
edge k + 2 of ``host_clk``, where k is the first rising edge of ``host_clk``,
from the third on, that comes after the third rising edge of ``capture_clk``.
Where those two edges fall within a setup time of each other, either k can
result. At the rated clocks (``capture_clk`` at 115 or 150 MHz), with each
reset released by a flop on the rising edge of its own clock, this gives:

=================  ===================================================================
Released last      ``command_ready`` rises at rising edge of ``host_clk``
=================  ===================================================================
``host_rst_n``     5
``capture_rst_n``  5, or 6 when the first ``host_clk`` edge comes less than 6.1 ns
                   after the release
=================  ===================================================================

Commands
--------

Every command is one 32-bit word.

=====  =======  ======================================
Bits   Field    Use
=====  =======  ======================================
31:28  opcode   see the table below
27:16  address  register address (``WRITE``, ``READ``)
15:0   data     register data (``WRITE``)
=====  =======  ======================================

The address and data fields of commands that do not use them must be zero;
the engine ignores them.

======  ===========  =============================================
Code    Command      Action
======  ===========  =============================================
1       ``WRITE``    write ``data`` to the register at ``address``
2       ``READ``     read the register at ``address``
3       ``ARM``      empty the ring and start a capture
4       ``STOP``     end the capture in progress
5       ``READOUT``  send every line of the ring, oldest first
6       ``MEMTEST``  run the memory test of all twelve SRAMs
others               refused with error 1
======  ===========  =============================================

Commands are carried out one at a time, in the order in which they arrive.
Each command has exactly one answer on the readout stream, and the answer to
a command is complete before the answer to the next command begins. A command
that arrives while an earlier one is still being answered waits in the
command FIFO, and ``command_ready`` falls once the FIFO is full. Replies are
never mixed into a readout, and a readout never starts inside a reply.

The engine is either idle or armed. It is armed from an accepted ``ARM`` until
the capture ends, by ``STOP`` or by the end of the post-trigger count.

===========  ========================  ======================
Command      Idle                      Armed
===========  ========================  ======================
``WRITE``    register written, ack     refused with error 3
``READ``     read data                 read data
``ARM``      capture starts, ack       refused with error 3
``STOP``     ack, nothing else         capture ends, then ack
``READOUT``  lines, then end packet    refused with error 3
``MEMTEST``  test, then result packet  refused with error 3
===========  ========================  ======================

A write to an address that holds no register, or to a read-only register, is
refused with error 2. A read of an address that holds no register is refused
with error 2. A refused command changes nothing. Where more than one error
applies, the lowest code is given, so a write to a read-only register while
armed is refused with error 2.

``ARM`` and ``STOP`` take effect in the capture domain between 4 and 12 capture
cycles after the command word is taken at the port, when no earlier command is
waiting or being answered. The sample taken at the next rising edge of
``capture_clk`` is the first one armed, or for ``STOP`` the first one left out. The ack of ``STOP`` is sent only once
the capture has ended and its last line has been written, so that a
``READOUT`` issued after it sees the whole capture.

Readout packets
---------------

Every answer is a packet that starts with a header word.

=====  =======  =====================================
Bits   Field    Use
=====  =======  =====================================
63:60  kind     see the table below
59:56  opcode   opcode of the command answered
55:44  address  address field of the command answered
43:32  zero
31:0   payload  by kind
=====  =======  =====================================

====  ===========  =====================================================
Kind  Packet       Payload
====  ===========  =====================================================
1     ack          zero
2     read data    register value in bits 15:0
3     error        error code in bits 7:0
4     line         line address in bits 10:0, and four data words follow
5     readout end  number of line packets sent, in bits 11:0
6     memory test  failing SRAMs in bits 11:0 (bit ``4*stripe+bank``)
====  ===========  =====================================================

Payload bits that the table does not name are zero.

A line packet carries no opcode or address (both fields are zero). Every other
packet, the readout end included, echoes the opcode and address fields of its
command. Its four data
words are the line's bits 63:0, 127:64, 191:128 and 255:192, in that order.

====  ==============================================================
Code  Error
====  ==============================================================
1     unknown opcode
2     no register at the address, or a write to a read-only register
3     the engine is armed
====  ==============================================================

An accepted ``READOUT`` answers with one line packet for each line of the
ring that holds data of the last capture, oldest first, followed by one
readout end packet. You can repeat ``READOUT``, and each one sends the same
lines. After a capture reset, an ``ARM`` or a ``MEMTEST`` the ring is empty and
``READOUT`` sends the end packet alone, with a count of zero.

``MEMTEST`` writes and reads every word of the twelve SRAMs through their
functional ports (a march of writes of zero, reads of zero and writes of ones,
reads of ones and writes of zero, and reads of zero), then answers with the
memory test packet. A fault-free block answers with zero. The test leaves every
word at zero and the ring empty. The march takes 22,016 capture cycles
(512 + 7,680 + 7,680 + 6,144).

Registers
---------

Registers are 16 bits wide. Bits that the tables do not name are read as zero
and ignored on write. ``P`` is the number of pattern comparators, six in this
revision. All registers of pattern comparators numbered ``P`` or above are
absent. Bits 15:P of a pattern mask are read as zero.

===================  ======  ======  ========================================
Address              Access  Reset   Register
===================  ======  ======  ========================================
0x000                RO      0x0001  revision
0x001                RO      0       status
0x002                RW      0       ring configuration
0x100 + 16k + 0..3   RW      0       pattern ``k`` value, channels 16i+15:16i
0x100 + 16k + 4..7   RW      0       pattern ``k`` care mask
0x100 + 16k + 8..11  RW      0       pattern ``k`` edge mask
0x200 + 4r + 0       RW      0       range ``r`` group select, bits 1:0
0x200 + 4r + 1       RW      0       range ``r`` low bound
0x200 + 4r + 2       RW      0       range ``r`` high bound
0x280 + 4c + 0       RW      0       counter ``c`` limit, bits 15:0
0x280 + 4c + 1       RW      0       counter ``c`` limit, bits 31:16
0x280 + 4c + 2       RO      0       counter ``c`` count, bits 15:0
0x280 + 4c + 3       RO      0       counter ``c`` count, bits 31:16
0x300 + 16L + 0      RW      0       level ``L`` branch 0 pattern mask
0x300 + 16L + 1      RW      0       level ``L`` branch 0 other mask
0x300 + 16L + 2      RW      0       level ``L`` branch 0 control
0x300 + 16L + 3      RW      0       level ``L`` branch 1 pattern mask
0x300 + 16L + 4      RW      0       level ``L`` branch 1 other mask
0x300 + 16L + 5      RW      0       level ``L`` branch 1 control
0x300 + 16L + 6      RW      0       level ``L`` store pattern mask
0x300 + 16L + 7      RW      0       level ``L`` store other mask
0x300 + 16L + 8      RW      0x0001  level ``L`` store control
===================  ======  ======  ========================================

``k`` runs from 0 to ``P-1``, ``r`` and ``c`` from 0 to 3, ``i`` from 0 to 3 and ``L``
from 0 to 7. Every other address holds no register.

Status (0x001):

====  =======================================================
Bit   Meaning
====  =======================================================
0     armed
1     the capture has triggered (kept until the next ``ARM``)
2     set once the last line of the ring has been written in the last
      capture; cleared by ``ARM`` and ``MEMTEST``
10:8  current sequencer level
====  =======================================================

Ring configuration (0x002):

=====  =========================================================================
Bits   Field
=====  =========================================================================
10:0   post-trigger depth ``D`` in lines, 0 to 2047
13:11  reserved, read as zero (the stripe-disable field of the derated revision)
=====  =========================================================================

Counter count registers: a read of bits 15:0 also copies bits 31:16 of the same
count into a holding register, and a read of bits 31:16 returns the holding
register. Read the low half first to get a consistent 32-bit value. Each
counter has its own holding register, which a host reset keeps.

Trigger conditions
------------------

Each valid sample is compared, one cycle after it is taken, by every pattern
and range comparator. The results form the flag vector that the sequencer uses.

Pattern comparator ``k`` matches a valid sample ``s`` with previous valid sample
``p`` when both hold:

- every channel whose care bit is set has the value bit's level, and
- the edge mask is zero, or at least one channel whose edge bit is set differs
  between ``s`` and ``p``.

The previous valid sample is the last sample taken with ``sample_valid`` high,
armed or not. After a capture reset it is zero. For a rising edge on channel 3
set edge, care and value bit 3.

Range comparator ``r`` matches a valid sample when the 16 channels of the group
that its select names (group ``g`` is channels 16g+15 to 16g) read, as an
unsigned number, at least the low bound and at most the high bound.

Counter ``c`` is reached when its count equals its limit. A counter never counts
past its limit: an increment at the limit leaves the count unchanged, so it
stays reached until it is cleared.

The other mask of a condition selects flags as follows.

====  =============================
Bits  Flag
====  =============================
3:0   range comparator 3..0 matches
7:4   counter 3..0 reached
====  =============================

Bit ``k`` of a pattern mask selects pattern comparator ``k``. A condition is true
when its mode is *all* and every selected flag is set, or when its mode is
*any* and at least one selected flag is set. So a condition with no flags
selected is always true in mode *all* and never true in mode *any*.

Branch control and store control:

====  =======  ============================================================
Bits  Field    Use
====  =======  ============================================================
0     all      mode: 1 for all, 0 for any
3:1   next     level to go to (branch control only)
4     trigger  taking this branch fires a trigger (branch control only)
15:8  actions  counter ``c`` action in bits 9+2c:8+2c (branch control only)
====  =======  ============================================================

Counter actions are 0 for none, 1 for increment, 2 for clear and 3 for none.

Trigger sequencer
-----------------

The sequencer runs while the engine is armed. ``ARM`` sets the level to 0,
clears every count and the triggered flag. For every valid sample the current
level ``L`` evaluates its two branches. Branch 0 is taken if its condition is
true. Otherwise branch 1 is taken if its condition is true. Otherwise no branch
is taken, the level stays and no counter changes. A taken branch sets the level
to its next field and applies its counter actions, and these take effect for the
next valid sample. The condition uses the flags of the current sample and the
reached flags as they stand before the branch's own actions. Invalid samples
change nothing.

When the post-trigger count ends a capture, the engine goes idle at the rising
edge of ``capture_clk`` at which post-trigger line ``D`` is written. The last
sample evaluated is the one taken two edges before that one, and the two
samples taken after it are neither evaluated nor recorded. So once a ``READ``
shows the engine idle, the level, the counts, the triggered flag and
``trigger_out`` stay as they are until the next ``ARM``.

A sample for which a branch with the trigger bit is taken is a trigger sample.
Each trigger sample makes ``trigger_out`` high for one cycle, exactly four capture
cycles after the sample was taken: a sample taken at rising edge ``n`` of
``capture_clk`` raises ``trigger_out`` from edge ``n + 4`` to edge ``n + 5``. The first
trigger sample of a capture is the trigger of that capture, and it is marked in
the ring. Later trigger samples pulse ``trigger_out`` only.

The store condition of level ``L`` decides whether a valid sample evaluated in
level ``L`` is qualified for recording.

Records
-------

While armed, the engine compares every qualified sample with the last stored
sample and emits a record in these cases:

- the first record after ``ARM``: the first qualified sample or trigger sample,
  whichever comes first, is the start record;
- a qualified sample that differs from the last stored sample in any channel;
- the trigger sample, whether qualified or not and whether changed or not;
- a delta overflow (below).

A record is a 32-bit header followed by one halfword for each 16-channel group
that its group mask names, in increasing group order.

====  ==========  ==========================================================
Bits  Field       Use
====  ==========  ==========================================================
3:0   type        bit 0 always 1, bit 1 overflow, bit 2 start, bit 3 trigger
7:4   group mask  groups that follow (bit ``g`` for channels 16g+15:16g)
31:8  delta       capture cycles since the previous record
====  ==========  ==========================================================

The group mask of a change record names the groups that differ from the last
stored sample; that of a trigger record that did not change is zero. After a
change, start or trigger record the last stored sample is the record's sample.
The start record carries all four groups and a delta of zero.

The delta of a record is the number of capture cycles between the rising edges
at which its sample and the previous record's sample were taken. It counts
every cycle, whether a valid sample arrived in it or not. No record is emitted
between ``ARM`` and the start record, so no delta counts from before it.

When the delta would exceed 16,777,215 (``0xffffff``) the engine emits an
overflow record in the cycle in which the count reaches ``0xffffff``. An overflow
record has type bits 1 and 0 set, no groups, and a delta of ``0xffffff``, and it
restarts the delta count. It leaves the last stored sample as it was. If a
change or trigger record falls in that same cycle, that record carries the
delta instead and no overflow record is emitted.

Lines
-----

Records are packed into 256-bit lines of sixteen halfwords. Halfword ``h`` is
line bits 16h+15:16h. A record takes the next free halfwords of the open line,
header bits 15:0 first, then header bits 31:16, then its groups. A record never
straddles two lines:

- when a record fills the open line exactly, the line is written at once;
- when a record does not fit, the open line is closed, its free halfwords are
  filled with zero (padding) and it is written, and the record opens the next
  line.

The record that opens a line always carries all four groups, whatever its mask
would otherwise be, so that every line can be decoded alone. For an overflow
record those groups hold the last stored sample. A halfword of zero where a
header would start marks the rest of the line as padding, because the low
halfword of a header is never zero.

Ring
----

The ring holds 1,536 lines, with addresses 0 to 1535. Line address ``a`` is held
at row ``a mod 512`` of stripe ``a / 512``, and bank ``b`` of that stripe holds line
bits 64b+63:64b. ``ARM`` sets the write position to line 0 and empties the ring.
Lines are written in increasing address order, and after line 1535 the next
line is line 0, which marks the ring as wrapped. A wrapped ring holds the last
1,536 lines written.

Capture ends in one of three ways:

- Post-trigger count. The line that holds the trigger record is post-trigger
  line 0. With depth ``D`` the capture ends when post-trigger line ``D`` has been
  written. With ``D = 0`` the trigger line is closed with padding right after the
  trigger record. Records that do not fit into line ``D`` are discarded.
- Full ring after the trigger. When the next line to be written would be the
  trigger line, the capture ends, so the trigger line is never overwritten. This
  bounds ``D`` at 1,535 in effect.
- ``STOP``. Every sample taken before the stop reached the capture domain is
  recorded, then the open line, if it holds any record, is closed with padding
  and written, and the capture ends.

``READOUT`` sends the lines in the order in which they were written: from the
oldest line still held to the last line written.

Timing of events
----------------

===============================  =============================================
Event                            Timing
===============================  =============================================
sample taken to ``trigger_out``  exactly 4 capture cycles
``ARM`` word taken to armed      4 to 12 capture cycles
capture throughput               one sample and one record every capture cycle
readout                          one 64-bit word per cycle of the slower of
                                 ``host_clk`` and ``capture_clk`` while ready
===============================  =============================================

The engine never applies backpressure to the sample bus. If a change arrives in
every capture cycle, a record is emitted in every capture cycle.

Requests that meet
------------------

Because commands are carried out one at a time, a command never meets another
command. These cases remain:

- A capture that ends by its post-trigger count while commands arrive: the
  commands are answered as for the state in which the engine is when the
  command is decoded. A ``READOUT`` refused with error 3 can be repeated once
  the status shows the engine idle.
- A ``READ`` of a counter while the capture runs returns the count of the
  second capture cycle after the one in which the read is decoded. Release
  2.0's configuration bus has one stage more, which moved this from the first
  cycle after the decode. Nothing at the ports changed.
- A ``READ`` of the status register while the capture ends returns either
  state, and the next ``READ`` returns the new one.
- A capture reset during a readout: the readout FIFO is emptied, the readout
  stops, and the ring is empty afterwards. Words already taken by the host stay
  taken. No readout end packet is sent.
- A host reset during a capture: the capture goes on, and the trigger still
  fires. Commands sent after the reset are answered normally.
- A host reset while a command is in flight: the command is carried out in
  full or discarded, as given under Resets.
- Memory test against readout and capture: neither can run while the other
  runs, because they are commands, and the engine refuses ``MEMTEST`` while
  armed.
- A host reset during a ``MEMTEST`` that has started stops the test without a
  result packet. The ring is empty afterwards and the SRAM contents are
  undefined.

Derated revision
----------------

The derated revision sells parts with one failed stripe. It differs from the
base revision only as follows.

- Bits 13:11 of the ring configuration are the stripe-disable field. Bit
  ``11 + s`` set disables stripe ``s``. The field reads back as written.
- The ring holds the lines of the enabled stripes only, in increasing address
  order. The first line is row 0 of the lowest enabled stripe, and after the
  last row of the highest enabled stripe the next line is the first line. A
  disabled stripe is never selected, for writes or for reads.
- ``ARM`` with all three stripes disabled is refused with error 4.
- A write that changes the field empties the ring, as ``ARM`` does, so that a
  following ``READOUT`` sends the end packet alone. A write that leaves the
  field unchanged keeps the ring. The rule that refuses every write while
  armed covers the field too.
- ``MEMTEST`` still tests all twelve SRAMs.
- A write that changes the field also clears the wrapped status bit. The
  triggered status bit is kept until the next ``ARM``.
- With every stripe disabled, ``READOUT`` sends the end packet alone, with a
  count of zero.

====  ==================================
Code  Error (derated revision)
====  ==================================
4     ``ARM`` with every stripe disabled
====  ==================================

Polarity revision
-----------------

The polarity revision is made for chips whose trigger pad needs an active-low
trigger. Bit 14 of the ring configuration register selects the level of
``trigger_out``, and the revision register reads 0x0002. In every other
respect the revision behaves as the base revision.

Ring configuration (0x002) in the polarity revision:

=====  =======================================================
Bits   Field
=====  =======================================================
10:0   post-trigger depth ``D`` in lines, 0 to 2047
13:11  reserved, read as zero
14     trigger polarity, 0 for active high and 1 for active low
=====  =======================================================

A read returns bit 14 as written and bits 15 and 13:11 as zero, so a write
of 0xffff reads back as 0x47ff.

With bit 14 set, ``trigger_out`` is high while no trigger is signalled and low
for one cycle for each trigger sample. The timing is that of the base
revision: a trigger sample taken at rising edge ``n`` of ``capture_clk`` holds
``trigger_out`` low from edge ``n + 4`` to edge ``n + 5``.

Every write to 0x002 sets the polarity, so a write with bit 14 clear selects
the active-high level. Give bit 14 with every write of the post-trigger
depth. A write while armed is refused with error 3, as in the base revision,
so the level never changes while a capture can pulse ``trigger_out``. A write
that is carried out changes ``trigger_out`` at the rising edge of
``capture_clk`` at which the register takes the new post-trigger depth. When
no earlier command is waiting or being answered, that edge comes 4 to 12
capture cycles after the command word is taken at the port, as for ``ARM``.
It also comes at least four capture cycles before the write's ack enters the
readout FIFO, so ``trigger_out`` has its new level by the time the ack
appears on ``readout_data``.

The bit has a reset of its own, which is asserted only while both resets are
asserted:

===========================  =========  ===============================
Reset                        Bit 14     ``trigger_out`` during the reset
===========================  =========  ===============================
``capture_rst_n`` alone      kept       bit 14
``host_rst_n`` alone         kept       as without the reset
both low at the same time    cleared    low
===========================  =========  ===============================

A capture reset still clears the post-trigger depth, so 0x002 reads 0x4000
after a capture reset with bit 14 set.

The bit powers up at an unknown level, and ``trigger_out`` with it. A reset of
one domain alone never clears the bit. At power-up you must therefore hold
``capture_rst_n`` and ``host_rst_n`` low together, for at least four cycles of
each clock as for any reset.

The bit's reset is taken from the two reset ports themselves. It is asserted
as soon as ``capture_rst_n`` and ``host_rst_n`` are both low, and released at
the second rising edge of ``capture_clk`` after either port rises, through two
stages of its own. A reset of one domain never clears the bit, however soon
it follows a reset of the other, as long as the two ports are not low at the
same time. To clear the bit, hold both ports low together for at least four
cycles of each clock.

The revision register (0x000) reads as follows in the three revisions. The
derated revision keeps the value of the base revision.

==========  ========
Revision    Value
==========  ========
base        0x0001
derated     0x0001
polarity    0x0002
==========  ========

Deep-memory derivative
----------------------

``capture_engine_deep`` is the capture engine with twelve 1024x64 SRAMs and a
ring of 3,072 lines. It has the ports, clocks, resets, scan chains, commands,
packets, registers and timing of the capture engine as given above, one speed
grade (``capture_clk`` at 115 MHz), and one revision, made like the base
revision. It differs only where the depth shows:

=====================================  ==========================  ============================
Item                                   Capture engine              Derivative
=====================================  ==========================  ============================
ring                                   1,536 lines, 0 to 1535      3,072 lines, 0 to 3071
line address ``a``                     row ``a mod 512`` of        row ``a mod 1024`` of
                                       stripe ``a / 512``          stripe ``a / 1024``
line packet (kind 4)                   line address in bits 10:0   line address in bits 11:0
post-trigger depth ``D``               11 bits: bits 10:0 of       12 bits: bits 10:0 of 0x002,
                                       0x002, 0 to 2047            and bit 11 of ``D`` in bit 15,
                                                                   0 to 4095
full ring after the trigger            bounds ``D`` at 1,535       bounds ``D`` at 3,071
readout end count (kind 5, 11:0)       up to 1,536                 up to 3,072
``MEMTEST`` march                      22,016 capture cycles       44,032 capture cycles
revision register (0x000)              0x0001 (0x0002 polarity)    0x0003
=====================================  ==========================  ============================

Ring configuration (0x002) of the derivative:

=====  =======================================================================
Bits   Field
=====  =======================================================================
10:0   bits 10:0 of the post-trigger depth ``D``
13:11  reserved, read as zero
14     reserved, read as zero
15     bit 11 of the post-trigger depth ``D``
=====  =======================================================================

So bits 13:11 and 14 mean the same in every part, and a host that writes only
bits 10:0 sets ``D`` below 2048 in both. The register reads back ``D`` in the
same bits. After line 3071 the next line written is line 0, which marks the
ring as wrapped; a wrapped ring holds the last 3,072 lines written. A
``READOUT`` of a full ring sends 3,072 line packets, and the readout end packet
counts them in bits 11:0. ``MEMTEST`` walks rows 0 to 1023 of each stripe, and
reports a failing word in any row in the bit of its SRAM, as in the capture
engine. A reset during a readout or a ``MEMTEST`` of the derivative acts as in
the capture engine.
