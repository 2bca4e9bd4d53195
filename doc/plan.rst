Capture engine plan
===================

The capture engine is the recording core of a 64-channel logic analyzer. It
takes one 64-channel sample in every cycle of the 115 MHz capture clock, keeps
a record of every qualified change in a ring of twelve 512x64 SRAMs, and runs
an eight-level trigger sequencer on the same samples. The host configures it
and reads it through two 100 MHz streams. The block is one flat level,
``capture_engine``, in IHP SG13G2. What you see at its ports and registers is
in the interface description. This page covers how it is built: clocks,
units, pipeline, floorplan, power grid and the sizes and margins behind them.

Clocks and modes
----------------

===========  ===============  ========  ======================================
Clock        Port             Period    Contents
===========  ===============  ========  ======================================
capture_clk  ``capture_clk``  8.695 ns  capture, trigger, ring, SRAMs, command
                              (6.666)   decoder, readout engine, memory test
host_clk     ``host_clk``     10.0 ns   host side of both stream FIFOs
===========  ===============  ========  ======================================

The two clocks are asynchronous. They meet only in the two stream FIFOs and in
the reset synchronizers. Each domain has its own reset port, asserted
asynchronously and released through a reset synchronizer in its own domain.
Both FIFOs, the command decoder, the configuration stage, the memory test and
the readout engine sit on a stream reset, which is asserted while either reset
port is low, so that no FIFO pointer is left half reset and a host reset
returns the stream logic to idle. The host side clears at once, so
``command_ready`` and ``readout_valid`` fall with the port. The capture side is
reset synchronously, from a synchronizer stage without a clear, at the second
capture edge after the port falls (the third where the fall comes within a
setup time of an edge), because the units that take the staged bus, the
memory test's requests and the readout's pointer moves are not cleared by a
host reset and must never see those signals cleared between two edges. It is
released at the second capture edge after the port rises.
Synchronizer stages on that side run without reset.

=====  =================  ==========================  ================
Mode   Clocks             ``scan_en``, ``test_mode``  Use
=====  =================  ==========================  ================
func   8.695 ns, 10.0 ns  low, low                    normal operation
shift  40 ns on both      high, high                  scan shift
=====  =================  ==========================  ================

The block comes in two speed grades on one layout. The standard grade runs
the capture clock at 8.695 ns (115 MHz) and the fast grade at 6.666 ns
(150 MHz), with the host clock and scan shift as above. The ``func``
constraints take the capture period from ``CAPTURE_PERIOD`` (8.695 ns unless it
is set), and every stage of the base layout runs at 6.666 ns. The derated and
polarity revisions are standard-grade parts.

Uncertainty is 3% of each period for setup and 50 ps for hold. Scan is full
scan in eight chains: chains 0 to 6 hold capture-domain flops and chain 7 the
host-domain flops, so no chain mixes clocks. While ``test_mode`` is high every
reset synchronizer passes its reset port straight through. Synchronizer stages
are left out of the chains.

Clock gates, SRAMs and synchronizers sit behind wrapper modules
(``clock_gate``, ``sram_bank``, ``bit_synchronizer``, ``reset_synchronizer``). The
clock gate wrapper instantiates ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. Configuration registers are clock gated one 16-bit word per gate.

Units
-----

==========================  =======  ===================================================
Unit                        Domain   Function
==========================  =======  ===================================================
``sample_input``            capture  registers the sample bus and its valid bit (E0)
``pattern_comparator`` x P  capture  value, care and edge masks over all channels (E1)
``range_comparator`` x 4    capture  bounds on one selected 16-channel group (E1)
``trigger_counter`` x 4     capture  32-bit count, limit and reached flag (E2)
``trigger_sequencer``       capture  eight levels, branch, actions, store qualifier (E2)
``record_builder``          capture  change detection, delta count, record assembly (E3)
``record_packer``           capture  records into 256-bit lines
``ring_controller``         capture  capture state, line pointers, stop and drain,
                                     access arbitration, ring registers
``line_sequence`` x 2       capture  first line, next line and wrap of the ring
``stripe_select`` x 3       capture  chip-select and write-enable decode of one stripe
``sram_bank`` x 12          capture  macro wrapper, ties, read register, read OR chain
``trigger_output``          capture  trigger retiming (E3) and output register (E4)
``command_decoder``         capture  command words, configuration bus, replies
``readout_engine``          capture  line and reply packets into the readout FIFO
``memory_test``             capture  march test of all twelve SRAMs
``stream_fifo`` x 2         both     command FIFO 32 x 8, readout FIFO 64 x 16
==========================  =======  ===================================================

The number of pattern comparators ``P`` is the sizing parameter (``PATTERNS``).
It is set to six, the value whose placed design came nearest the planned
31,000 cells in the first synthesis runs (P8 and P6 in the run table):

=====  =====================  =====================
``P``  cells after synthesis  cells after placement
=====  =====================  =====================
8      26,249                 35,697
6      24,540                 33,118
=====  =====================  =====================

Each comparator adds about 1,290 placed cells with its scan flops, buffers and
clock gates, and six is the fewest that the requirements accept, so the
design stays at six. Once the SRAMs' tied pins share their tie cells and hold
is repaired by class (see Hold margins), the placed design has 32,010 cells
(run T7). The planned placed size is corrected to 32,000 cells, 3% above the
first estimate of 31,000. Cells by unit in the placed design of run T7, as
``make cell-table`` counts them:

=================  ======  ===========
Unit               Cells   Area (um2)
=================  ======  ===========
sample_input          348       13,670
patterns            3,569      106,556
ranges                995       20,129
counters            1,931       40,262
trigger_sequencer   1,785       52,853
record_builder        547       11,732
record_packer       3,872       70,800
ring_controller     1,420       35,918
stripes             2,381       63,952
command_fifo        1,253       28,762
readout_fifo        4,856      104,344
command_decoder       348        6,510
readout_engine        275        5,929
memory_test           224        4,975
trigger_output          2          127
synchronizers           6          294
top-level logic     1,351       12,104
ties                  732        5,313
hold buffers           20          290
repair buffers      6,095       56,488
total              32,010      641,008
=================  ======  ===========

Repair buffers are the port, slew, load and setup buffers of placement. Slew
and load are repaired with 20% of each limit in hand, for what routing adds to
the estimates. The clock trees (about 1,390 cells) and the hold buffers of
global routing (about 200) come on top in the routed design.

Each of the twelve macros has about 200 tied BIST and mask pins. After global
placement, neighbouring pins of one macro at one level share a tie cell, up to
the fanout limit of 8 pins within 40 um along the pin band, and the tie is
placed in the channel beside them. The 2,484 tied pins take 420 ties, where one
tie for each pin gave 2,800 tie cells in run REL2. Until then the pins hang on
the buffer trees of synthesis, because with shared ties in place the placer
left a third of each channel empty. The floorplan gives a tie of its own only
to each tied pin of the standard cells.

The readout FIFO is 16 words deep. With 8 words, the round trip of its
pointers through the two synchronizers left the host without a word for
about 400 host cycles in a readout of 1,536 lines, and the readout would not
run at one word per host cycle. Its read side has a registered output, so no
path runs from a capture-domain register to the ``readout_data`` port.

Pipeline
--------

Every stage from E0 to E3 carries the sample's valid bit and a live bit, which
marks a sample taken while the capture is open. The stages advance in every
cycle, so the trigger latency is fixed.

====  ============================================  ================
Edge  Registered                                    Place
====  ============================================  ================
E0    sample, valid, live                           west edge
E1    pattern and range flags, sample, valid, live  west strip
E2    level, counts, reached flags, trigger, store  west strip
E3    record; trigger retimed                       west; south band
E4    ``trigger_out``                               east edge
====  ============================================  ================

The sequencer loop closes in one cycle: each level's two branch conditions and
its store condition are computed in parallel from the E1 flags and the
registered reached flags, and the level register selects among the eight
results. A counter's next count is chosen by the action among precomputed
values, and its reached flag is registered from compares of those values
(count equal to limit, count plus one equal to limit, limit zero), so a
reached flag is never a sample late. A counter holds at its limit.

The record builder compares the E2 sample with the last stored sample, which
changes only with a change, start or trigger record. An overflow record
restarts the delta count only. The packer places records of 2 to 6 halfwords
into the open line and completes at most one line per cycle.

Unit interfaces
---------------

The configuration bus runs from the command decoder in the east strip to every
unit that holds registers. The decoder drives it from registers, and
``config_stage`` in the west region registers it once more as one word
(strobes, address, write data, ``ARM``, ``STOP`` and memory-test start
together) before it reaches the units.

==============  =====  =====================================
Signal          Width  Use
==============  =====  =====================================
cfg_write       1      one-cycle write strobe
cfg_read        1      one-cycle read strobe
cfg_address     12     register address, valid with a strobe
cfg_write_data  16     write data, valid with cfg_write
cfg_read_data   16     from each unit, ORed at the top
==============  =====  =====================================

Each unit registers its decoded write strobe together with the write data, and
its clock-gate enables come only from those registers, so a register loads the
data that travelled with its own strobe. Counting from the edge ``D`` at which
the decoder registers a strobe, the staged bus changes at ``D+1``, the unit's
strobe at ``D+2`` and the configuration register at ``D+3``. In the cycle after
a staged read strobe that names one of its registers, a unit drives that
register's value on ``cfg_read_data`` from a register (``D+2``), and zero
otherwise. ``config_stage`` registers the OR of the west units at ``D+3``, and
the decoder takes it at ``D+4``.

The decoder replies to a write only once the write has landed (three edges),
to an ``ARM`` once the ring controller is armed (two edges), and to a read once
its data has returned. It decodes no command before it has replied to the one
before, so the next command is decoded three edges after the reply at the
earliest, and no command overtakes an earlier one. At 150 MHz the host can
deliver a command word on two of every three capture edges, and the decoder
then takes one command in at least six. The decoder alone knows
which addresses exist and which are read-only, and never strobes an absent
address, a write to a read-only register, or a write while armed. The revision
register lives in the decoder, status and ring configuration in the ring
controller, and every other register in the unit that uses it.

Capture control runs between the ring controller and the capture path:

==================  ===  ==================================================
Signal              Dir  Use
==================  ===  ==================================================
arm                 out  one-cycle pulse: level 0, counts cleared, start
                         record pending, open line emptied
capture_open        out  samples taken while high are live
pack_enable         out  the packer drops every record while low
flush               out  one-cycle pulse: close and write the open line
close_trigger_line  out  post-trigger depth is zero
pipeline_busy       in   a live sample or its record is still on its way
flush_done          in   one-cycle pulse: the flush has written its line,
                         or there was nothing to write
line_write          in   one-cycle pulse with line_data (256 bits)
line_has_trigger    in   with line_write: the line holds the trigger record
sequencer_level     in   current level, for the status register
triggered           in   the capture has triggered
==================  ===  ==================================================

A ``STOP`` lowers ``capture_open``. Once ``pipeline_busy`` is low the controller
pulses ``flush``, and the capture ends at ``flush_done``. At the end of the
post-trigger count the controller lowers ``capture_open`` and ``pack_enable`` in
the cycle of the last counted line's write, so later records are dropped.

Memory access goes through the ring controller, which serves capture writes,
readout reads and the memory test, never two at once. A write writes one
stripe's four banks at one row. A read reads one bank. The request is
registered in the ring controller, decoded beside the macros by
``stripe_select``, and reaches the macro pins at the next edge. Read data is
registered in ``sram_bank`` at the following edge, and each bank's read register
is zero except in the cycle after its own read. The read registers are ORed
along each channel and the result is registered at the east end one cycle
later, so read data returns three cycles after the request.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall, sized for 52% starting
utilization over standard cells and macros. At RTL freeze the synthesized
netlist with six pattern comparators had 483,481 um2 of cells, and the scan
flops added 92,041 um2. With the twelve macros (1,801,229 um2) the core needs

    (1,801,229 + 575,522) / 0.52 = 4,570,675 um2,

which gives a core of 3,024.00 by 1,512.00 um. The die adds margins of
10.08 um (x) and 11.34 um (y) on each side, for 3,044.16 by 1,534.68 um. The
outline is fixed at RTL freeze. The floorplan stage prints the core that the
area of a later netlist would give, and keeps the fixed outline.

Each macro is 784.48 by 191.34 um, with all its signal pins on Metal2 along one
long edge. The macros form a field of three columns (stripes 0 to 2, west to
east) and four rows (banks 0 to 3, north to south) against the north edge of
the core. Banks 0 and 1 face each other across channel A, and banks 2 and 3
across channel B. The lower bank of each pair is mirrored (MX) so that its pins
face up.

============  =========  ===============================================
Dimension     Size (um)  Derivation
============  =========  ===============================================
field width   2,434.08   3 x 784.48, two column gaps of 40.32
field height  1,005.31   4 x 191.34, two channels of 110, pair gap 19.95
west strip    389.76     core width less field and east strip
east strip    200.16     stream FIFOs, decoder, readout, memory test
south band    506.69     core height less field
============  =========  ===============================================

===========================  ======================================================
Region                       Contents
===========================  ======================================================
West strip, west south band  ``sample_input`` at the west pins, comparators,
                             counters, ``trigger_sequencer``, ``record_builder``,
                             ``record_packer``, ``ring_controller``
Channel A of each stripe     bank 0 and 1 wrappers with their read registers and
                             OR chain, that stripe's ``stripe_select``
Channel B of each stripe     the same for banks 2 and 3
East strip                   stream FIFOs, ``command_decoder``, ``readout_engine``,
                             ``memory_test``, ``trigger_output``
===========================  ======================================================

The ring controller is placed in the west region, beside the packer that feeds
it, rather than in the south band. The field blocks Metal2 to Metal4, so from
the south band its 256 write-data nets could reach the channels only through
the two column gaps. On the same netlist, placing it in the south band put 14%
of the die over 115% routing demand and missed setup by 3.12 ns. Placed in the
west region, no area was over 115% and setup missed by 0.87 ns before repair.

Each channel is a fence for its stripe's bank logic. A fence finds its cells
by their instance paths, with the brackets escaped as the database stores
them, and keeps its patterns, so the floorplan and scan check fails when a
pattern matches no cell of its fence. Release 1.1's pattern for the stripe
select logic matched no cell, and that logic was placed unfenced. Other logic
is kept out of the channels, the column gaps carry soft blockages, and the gap
between the back-to-back banks is blocked. Placement density is 60%, so the comparators
spread out of the west strip into the west end of the south band. Free sites
are left around ``ring_controller`` (which holds both ``line_sequence``
instances) and each ``stripe_select`` for the stripe-disable change.

Pins are on Metal3 on the west and east edges and on Metal4 on the south edge:
the sample bus on the west edge, the streams and ``trigger_out`` on the east
edge, clocks, resets and scan on the south edge. Signals route on Metal2 to
Metal5.

Power grid
----------

Standard-cell rails on Metal1 are fed by via stacks at every crossing with the
vertical TopMetal1 straps (5 um wide, every 75.6 um), which cross the whole
block and are its supply pins. Over each macro, horizontal Metal5 straps
(4 um wide, every 20 um) cross its Metal4 supply pins in two bands: the pin
band next to the pin edge (0 to 38.8 um, ``VDD!`` and ``VSS!``) and the array
band (45.5 um to the far edge, ``VDDARRAY!`` and ``VSS!``). ``VDDARRAY!`` joins
``VDD``. The Metal5 straps join TopMetal1 where they cross it. No Metal5 strap
lies over a channel or a logic region, so Metal5 is free for signals there.
TopMetal2 is left to the chip. Static drop is judged from feed points on the
TopMetal1 straps every 100 um, the pitch of the assumed chip grid, as the
integration notes state.

SRAM timing
-----------

The macro's clock-to-output at the slow corner is 6.42 to 6.73 ns over its
tables (``A_CLK`` slew 8 to 595 ps, load 0.8 to 64 fF). Read data is registered
in ``sram_bank`` right at the macro pins, through the bank's read enable (one
``sg13g2_and2_1``), so the load stays a few femtofarads. At the clock slew of
the routed tree (60 ps) and that load the access time is 6.45 ns, which the
6.666 ns period of the fast grade exceeds by 0.22 ns, as it must for a
one-cycle access.

With the 5% late derate the access takes 6.78 ns. The read register needs
0.32 ns of setup at the slow corner, the read enable 0.14 ns and the
uncertainty 0.20 ns, so at 6.666 ns the macro's clock must arrive before the
read register's by at least

    6.78 + 0.14 + 0.32 + 0.20 - 6.666 = 0.77 ns,

plus the derate on the parts of the two clock paths that they do not share,
about 0.1 ns when the macro's branch hangs on the tree above its own read
registers. The clock tree stage sets the advance on placement estimates, and
the branch's long wire from its tap to the channel is routed round the field,
so the routed advance comes out lower: with the branches on such taps, 1.2 ns
in the estimate left the worst read at 150 MHz +0.065 ns in the flow's
reading, and 1.3 ns left +0.154 ns (runs K1 and K2, runs/clock-trees-3.2.rst).
The macros are therefore clocked 1.3 ns ahead of the mean register latency.
Clocking a macro early takes the same time from its inputs' setup window,
whose paths start in the ring controller in the west region, and adds it to
their hold margin against the macro's hold requirement of 0.5 to 1.4 ns on
``A_DIN`` and ``A_ADDR``. A two-cycle read was not needed.

In the routed base of release 3.2 (run K20, commit 790e588), timed by the flow
with its own extraction at 6.666 ns, the worst read path
(``stripes[2].bank2``) has +0.137 ns, the worst write into a macro +0.786 ns
and the worst hold on a macro input at the fast corner +0.192 ns. The clock
tree stage writes the advance of every macro, both against the mean register
latency and against its own read registers, to ``sram_advance.txt``.

Clock trees
-----------

Each clock has its own tree, built with leaf clusters of eight sinks at most
because the kit's fanout limit of 8 binds the tree too. The twelve SRAM clock
pins are taken off the capture tree before it is built. Afterwards each facing
pair of macros gets a branch of its own. A buffer in the middle of the channel
drives both clock pins, and a head buffer beside a tap of the tree drives the
long wire to it. The head buffer is hung on the tap that brings the pair's
clock pins nearest to 1.3 ns before the mean register latency, so the macros
are clocked early (SRAM timing). A tap on the way down to the bank's own read
registers is preferred, because the derate then charges only the branch and
the leaves below the tap on the read path. The way down is found from the
read registers up through the tree's buffers and through the clock gates of
the read registers. All six branches found such a tap.

The tree builder drives each gated leaf, a clock gate and its eight
registers, through a ``sg13g2_buf_16``, whose 17 fF input loads the gate's
weak output. Once the trees stand, the stage puts a ``sg13g2_buf_8`` in place
of each (636 cells), which takes 13,800 um2 and 0.03 ns of mean arrival off
the trees (run K17, runs/clock-trees-3.2.rst). The tree builder's slew aim,
92.5 ps at the registers from the libraries, is kept: a looser aim made the
capture tree shallower, but moved the host tree by up to 0.17 ns and left
SRAM branches with no tap near their target (runs K3 to K10).

Each leaf buffer of port registers whose latency lies more than 30 ps from
the mean register latency, at either corner, is then hung on the tap of the
tree that brings it nearest the mean, and is kept there only if it gains. The
port budgets count from the mean, so a late port register loses its lateness
from its hold.

A trunk of buffers from the clock port to each region, with the regions'
trees built below them, was tried (run T3, runs/trial-150.rst). The tree
builder does not balance the gated branches of a region against the rest when
it builds the region's tree alone, and the skew rose to 0.99 ns, so the
capture clock keeps one tree from the port.

The synchronized capture reset reaches about 4,600 reset pins and clock-gate
enables. A stage of its own between placement and the clock trees takes out
the buffers that repair strung on it and builds a tree for each fence,
halving the pins by location down to six per buffer, fed by a line of
repeaters every 400 um from the synchronizer along the south band and up the
fence's column. With ideal clocks the reset reaches its pins 1.8 to 4.0 ns
after the clock edge, where repair's chain reached the far banks at 9.7 ns,
and release of reset stays within one cycle for the whole domain.

Once the trees stand, the constraints are read again, because the port delays
follow the mean clock arrival. Slew and load are repaired again, with 20% of
each limit in hand, because the tree builder moves clock gates towards their
registers and can leave an enable net across the west region. Setup is
repaired next. Hold is left to global routing.

In the routed layout of release 3.2, with the flow's own extraction and each
corner's capacitance (``make clock-regions``; skew over the registers; run
K20):

===========  ======  =========  =========  ===============  =========================
Clock        Corner  Mean (ns)  Skew (ns)  2.0 mean (ns)    SRAM advance
===========  ======  =========  =========  ===============  =========================
capture_clk  slow    2.525      0.290      2.393            1.23 to 1.37 ns (estimate)
capture_clk  fast    1.050      0.109      0.999
host_clk     slow    1.432      0.116      1.385
host_clk     fast    0.607      0.043      0.598
===========  ======  =========  =========  ===============  =========================

Every gate of more than eight registers is split into copies of one leaf
cluster, the tree stage puts a ``sg13g2_buf_16`` between each clock port and
its root, and the routing stage measures both means on the extracted wires
and adds a trim cell, shrinks the root buffer or takes the tree stage's cell
out again, whichever brings the worse corner nearest to release 2.0's. The
host tree lands 0.047 ns later than release 2.0's at the slow corner and
0.009 ns at the fast one, within the 50 ps that the chip allows. The capture
tree lands 0.132 and 0.051 ns later, more than those 50 ps at both
corners, because the tree builder's mean moves by up to 0.3 ns between
placements and a trim cannot shorten a tree (runs/clock-gating.rst); its
trim cell is already out. The integration notes give the arrivals as a change
at the ports, and ``make capture-arrival-bound`` holds the capture tree to
0.145 and 0.056 ns before sign-off and release.

Clock gating
------------

Registers that hold their value for most of the workload are clocked through
the ``clock_gate`` wrapper (``sg13g2_slgcp_1``, a latch-based gate whose test
enable opens it during scan shift). The enable of each gate is the load
condition of its registers, so a gated register holds exactly what the
ungated one would. Release 2.0's power run of the fast grade, broken down by
``make power-report`` (runs/power-2.0.rst), gives the rows:

==================================  =====  =====  ==================================  ============================
Registers                           Gates  Flops  Enable                              Row of the breakdown
==================================  =====  =====  ==================================  ============================
readout FIFO words, 16 x 64         16     1,024  accepted write to that word         readout_fifo storage, 5.68 mW
readout FIFO read register          1      64     head word loaded, or read reset     readout_fifo, 6.39 mW of
                                                                                      registers in all
command FIFO words, 8 x 32          8      256    accepted write to that word         command_fifo storage, 1.09 mW
command FIFO read register          1      32     head word loaded, or read reset     command_fifo, 1.53 mW in all
SRAM read register, each bank       12     768    read issued, its next cycle, reset  bank read_data, 0.42 to
                                                                                      0.43 mW each
packer open line, each 64-bit word  4      256    clear, opening, an append that      record_packer open_line,
                                                  overlaps the word, or reset         0.83 mW
packer line data                    1      256    line written, or reset              record_packer line_data,
                                                                                      1.62 mW
ring controller write staging       1      256    line or test pattern written, or    ring_controller
                                                  reset                               request_data, 1.61 mW
==================================  =====  =====  ==================================  ============================

Gates with an asynchronous reset on their registers are also open while
their domain is in reset, because a simulator that starts with the reset
already low gives the gated flops no edge to reset on. The SRAM read
registers have no reset. They load zero in every cycle that follows no read,
so their gate is open in the cycle after a read, to clear the word, and
throughout reset. The packer's staging registers load in every cycle and are
not gated.

The clock tree stage splits every gate of more than eight registers into
copies of one leaf cluster each, placed on the register nearest the middle of
the cluster, so that a gated branch is a leaf of the tree with the gate ahead
of its buffer (runs/clock-gating.rst).

Enable timing. A gate sits one buffer and its own delay above its registers,
so its clock arrives before theirs by the gate-to-register delay
d (0.4 to 0.6 ns at the slow corner). An enable launched at the mean register
arrival has

    T - d - t_setup - u = 6.666 - 0.6 - 0.43 - 0.20 = 5.4 ns

at 150 MHz at the worst, where t_setup is the gate's setup time at the slew of
a shared enable net and u the clock uncertainty, against the 6.666 - 0.32 -
0.20 = 6.1 ns that the same logic has into a register. The enables are one to
three gates deep, except where the synchronized capture reset enters them:
the reset tree reaches its pins 2.2 to 3.7 ns after the clock edge (Clock
trees), and the SRAM read gates, whose enables carry it, have the least
margin. In run T3 (runs/clock-gating.rst), timed with the flow's extraction
at 150 MHz:

=====================================  ======  ===============
Gates                                  Copies  Worst slack (ns)
=====================================  ======  ===============
SRAM read register, banks 0 and 1      48      +0.82
ring controller write staging          32      +1.39
packer open line words                 32      +1.46
readout FIFO words                     128     +1.69
packer line data                       32      +1.79
SRAM read register, banks 2 and 3      48      +2.02
command FIFO words (host clock)        32      +2.09
FIFO read registers                    12      +2.29
=====================================  ======  ===============

Scan. Every gate opens while ``scan_en`` is high, so shift clocks every flop
as before, and each copy takes its test enable from the ``scan_en`` branch of
its own registers.

Hold margins
------------

Hold is repaired at global routing, because the global routes estimate the
wires of the routed tree and the data paths far better than placement does.
Each class of endpoint is repaired with its own margin, while the other
classes are kept out of the hold checks:

=======  ==============================================================
Class    Endpoints
=======  ==============================================================
leaf     flop to flop, both flops on the same leaf net of the tree
cross    flop to flop across leaves
scan     scan data pins, whose shift paths run flop to flop
input    registers whose worst hold path starts at an input port
output   output ports
sram     SRAM input pins
removal  reset pins of the registers
=======  ==============================================================

You measure the loss of each class with ``make hold-classes``: the hold slack
of every endpoint at the fast corner with the global route estimate, less its
slack on the extracted wires of sign-off, on the same netlist. On the routed
layout of run REL2 (ns):

=======  =========  ========  ========  ========  =============  ======
Class    Endpoints  Loss p50  Loss p99  Loss max  Max near miss  Margin
=======  =========  ========  ========  ========  =============  ======
leaf     2,414      +0.005    +0.028    +0.092    +0.030         0.05
cross    3,973      -0.001    +0.112    +0.186    +0.050         0.07
scan     6,295      +0.006    +0.045    +0.200    +0.097         0.12
input    88         +0.013    +0.131    +0.131    +0.095         0.12
output   67         +0.012    +0.089    +0.089    +0.089         0.11
sram     912        +0.034    +0.312    +0.557    +0.131         0.15
removal  4,287      +0.093    +0.176    +0.253    none           0.28
=======  =========  ========  ========  ========  =============  ======

The loss covers the routed tree and the extracted wires together. The tree's
share, the later arrival of the capturing clock against the launching one,
was up to 0.12 ns on cross-leaf and output paths and nothing within a leaf.
A large loss comes on long nets, whose hold slack is large anyway. The loss
that counts is that of the endpoints near a miss, within 0.35 ns of it at the
estimate, so each margin is the largest loss among those, rounded to the
nearest 10 ps, with 20 ps more. No removal check comes near a miss, so its
margin is its largest loss, rounded up to 10 ps, with 20 ps more. With
placement estimates the loss of the cross class had a median of 0.32 ns and
reached 0.64 ns, so hold is not repaired after the tree. Detailed routing
repairs hold again with the same margins only in the repair rounds that it runs
when setup or hold fails on the extracted wires. After them, each net that
the routed wires take past the slew limit gets an ``sg13g2_buf_8`` beside its
driver. That step lifts the case analysis of ``scan_en`` and ``test_mode``, which
otherwise gives the nets that they drive no slew, because sign-off judges the
slew of every net.

Repair puts a hold buffer beside the driver. On an SRAM input its small output
would then drive the channel-long wire past the macro's slew limit of 0.595 ns
(2.333 ns in run REL2), so such buffers are moved beside the pin, and the
stronger repeater ahead of them keeps the long wire.

The blanket margin of 0.25 ns in run REL2 left 5,754 hold buffers in the
routed design, 5,326 of them on scan paths. The class margins of runs T7 and
REL3 left 219, 199 of them from global routing.

Spare cells
-----------

The base layout carries islands of spare cells, so that a later change can be
made in the metal layers alone. The islands are added right after global
placement, when the cells that each island serves have settled, and are then
legalized and stitched into the scan chains with the rest of the design.
There are 23 islands:

==========  =======  ===============================================  ========
Region      Islands  Site                                             Mix
==========  =======  ===============================================  ========
West        4        centre of the comparators, of the sequencer, of  logic
                     the record builder and packer, and of the ring
                     controller's configuration and depth logic
Channels    9        one beside each stripe's ``stripe_select`` in    logic
                     the nearer channel, one at each channel's read
                     chain
South band  7        every 400 um from x = 200 um, at y = 253 um      repeater
East        3        centre of the command decoder, of the trigger    logic
                     output register and of the stream FIFOs
==========  =======  ===============================================  ========

Sites are given in core coordinates. A change is most likely in logic that
holds registers and decodes them, and a spare wired in from far away costs
timing as well as repeaters, so each logic island sits among the cells of
the unit that it serves. The channels are fenced for bank logic, and the
macros on either side close Metal2 to Metal4, so a change in the select or
read logic can only use spares inside its channel. The south band is the only
way across the die below the field, and its islands form a row of repeaters
for nets between the west and east regions, along the middle of the
506.69 um band. The FIFO island is clocked by ``host_clk`` and every other
island by ``capture_clk``.

The mix follows the gate mix of the synthesized netlist (25,529 cells), by
function:

=================  =============  ================  ================
Function           Synthesized    Logic island      South island
=================  =============  ================  ================
flops              6,341 (24.8%)  3 SDFRBPQ_1       3 SDFRBPQ_1
AND-OR, OR-AND     7,229 (28.3%)  2 A21O            1 A21O
inverters          3,773 (14.8%)  3 INV             2 INV
buffers            2,769 (10.8%)  2 BUF_2, 1 BUF_8  2 BUF_2, 4 BUF_8
NAND, AND          2,447 (9.6%)   3 NAND2           1 NAND2
NOR, OR            1,885 (7.4%)   3 NOR2            1 NOR2
XOR, XNOR          915 (3.6%)     2 XOR2            1 XOR2
multiplexers       3 (0.0%)       2 MUX2            1 MUX2
clock gates, ties  167 (0.7%)
=================  =============  ================  ================

Inverters and buffers are a third of the design's 19,021 gates, and six of
the 18 gates of a logic island. The AND-OR and OR-AND gates (38% of the gates,
``a22oi`` above all) are rebuilt in a change from NAND2 and NOR2 pairs, which
also stand in for the AND and OR gates (23%), so the island has six of these
and two A21O for an AND-OR in one cell. XOR gates are held above their share,
because a compare or a switched inversion needs one and takes four NAND2
otherwise. The design has almost no multiplexers, but the spare flops have no
enable, so a register written from the configuration bus needs a MUX2 ahead
of its flop to hold its value, and a logic island has two. Flops are held to
three per island, well under their share of the design, because a flop is
the largest spare (63.5 um2) and three already take 45% of a logic island's
area. The ring controller's island is the exception with five: the polarity
change on the 2.0 RTL takes four flops there (the bit, its data stage and two
host reset stages), and the fifth is spare. A south island has more and stronger buffers (six of its 13 gates,
four of them BUF_8) for repeating
long nets, and one of each logic gate for an inversion or a gate on the way.

Every gate input is tied low, and the gate outputs stay open. The tied pins
of an island share ties up to the fanout limit of 8, as the SRAM pins do, so
a logic island has six ties (27 cells, 426 um2) and a south island four (20
cells, 403 um2). The gates and the tie nets are ``dont_touch``, so
repair and the tree builder leave them alone. Global routing keeps the tie
nets on Metal2 and Metal3, so that a change can take a spare's inputs off them
in the layers that it rewires: the mapping of a change leaves out a spare
whose tie net runs higher, and on release 3.2's clock trees the router had
taken the ring controller island's tie net up to Metal4 (run K17,
runs/clock-trees-3.2.rst).

The spare flops (``sg13g2_sdfrbpq_1``) carry no ``dont_touch``, because the
tree builder stops at such a sink. Each flop's clock pin is joined to the
clock port of its island's domain before the trees are built, so it becomes a
leaf of the free-running tree and not of a gated branch. A change can then
make it a register with an enable of its own. Each flop's reset is tied high
(inactive) and its data input low, and its scan input is stitched with the
other flops of its domain. Of the 71 spare flops, 68 lie in chains 0 to 6
and three in chain 7, so they are shifted and tested like any other flop.

The islands are legalized once, after the cells where each island and its
ties go have been moved a row aside, and are firm from then on, so the
reset, clock and repair buffers of later stages cannot scatter them. A spare
whose pin the base routes a vertical Metal2 wire of another net over cannot
be reached without a short, and the mapping of a change leaves it out.

You find the reach of a spare buffer with ``make spare-reach``. It takes the
output transition of ``sg13g2_buf_2`` and ``sg13g2_buf_8`` from the slow
Liberty at the capacitance of the wire and its load, and adds the wire's own
degradation as

    slew = sqrt(driver slew^2 + (k x Elmore delay)^2),

with k = ln 4 = 1.386 for the Liberty's slew measure from 20 to 80%. The wire
is on Metal2 or Metal3, with the layer values of extraction, and it drives a
BUF_8 at its far end (8.16 fF, the larger input of the two). The limit is the
load's ``max_transition`` of 2.507 ns less the flow's 20% electrical margin,
2.006 ns, and the driver's input slew is taken at that limit, so the reach
holds anywhere in a chain of spares. The load limit of the driver is its
``max_capacitance`` less the same margin, and in every case the slew binds
first:

======  ======  ========  ===========================
Driver  Layer   Reach     Far-end slew over 400 um
======  ======  ========  ===========================
BUF_2   Metal2  2,258 um  0.282 ns
BUF_2   Metal3  2,560 um  0.293 ns
BUF_8   Metal2  2,527 um  0.152 ns
BUF_8   Metal3  3,111 um  0.148 ns
======  ======  ========  ===========================

The south pitch of 400 um lies 5.6 times within the shortest reach, 2,258 um
of Metal2 from a BUF_2. The pitch is kept far below the reach because it sets
the detour to the nearest spare, which stays within 200 um along the band, and
a repeated net can pass over an island whose buffers are used. With a factor
of 2.2 in place of ln 4 the shortest reach is still 1,863 um.
``scripts/spare_reach.py --pitch`` judges another pitch and fails when it lies
beyond the shortest reach.

Slew alone would let a spare buffer drive more than 2 mm, but such a wire
costs delay that grows with the square of its length. The mapping of a
change therefore puts a repeater at least every 800 um, two south pitches,
which keeps a crossing of the die near its least delay. Release 2.0 used
600 um. On the 2.1 base, where 72 spares have a pin under another net's
Metal2 wire, the polarity change found no free buffer between the second and
fourth south islands at 600 um, and its bit reaches ``trigger_out`` with
+0.71 ns against the output budget at 800 um.

The 23 islands hold 574 cells in 9,769 um2: 379 gates, 71 flops and 124
ties. Spares are counted apart from the placed size. In run S1, the first
layout with the islands (runs/spares.rst), the placed design has 32,603
cells, so 32,031 count against the planned 32,000. In run REL10, release 2.0,
33,204 count, and the routed layout has 755,413 um2 of standard cells with the
spares, of which the spares take 1.29%, against a target of about 1.5%.

RTL freeze
----------

The RTL is frozen at commit 1577f27, the last commit that changed ``rtl/``.
Later RTL changes need a reason from a report, a review finding or a failing
test. The outline was fixed from the frozen RTL in commit 9bca22b:

=======  ==========  ===========  ==========
Outline  Width (um)  Height (um)  Area (mm2)
=======  ==========  ===========  ==========
core     3,024.00    1,512.00     4.5723
die      3,044.16    1,534.68     4.6718
=======  ==========  ===========  ==========

The block is one flat level, so the sign-off timing is its flat timing.

Deep-memory derivative
----------------------

``capture_engine_deep`` is the same RTL with 1,024 rows per bank: twelve
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros and a ring of 3,072 lines. The
parameter ``ROWS`` of ``capture_engine`` sets the line address width (12 bits),
the wrap, the memory test's rows and the macro of each ``sram_bank``. The level
has its own outline, floorplan, grid, clock trees and sign-off at 115 MHz, and
one revision with the base's spare-cell plan. Its ports, clocks, modes, scan
chains and port budgets are those of the capture engine.

Outline. The rule is the capture engine's: twice as wide as tall, at 52%
utilization over standard cells and macros, with the capture engine's
standard-cell figure at RTL freeze (575,522 um2 with scan), because the logic
differs by a few address bits. The twelve 784.48 by 336.46 um macros take
3,167,354 um2, so

    (3,167,354 + 575,522) / 0.52 = 7,197,838 um2,

which snaps to 502 rows and 7,906 sites, a core of 3,794.88 by 1,897.56 um.
With the capture engine's margins the die is 3,815.04 by 1,920.24 um
(7,325,792 um2), and the outline is fixed as the capture engine's is.

Floorplan. The field keeps its three columns and four rows against the north
edge, with the pins of each facing pair across its channel:

============  =========  ===============================================
Dimension     Size (um)  Derivation
============  =========  ===============================================
field width   2,434.08   3 x 784.48, two column gaps of 40.32
field height  1,585.79   4 x 336.46, two channels of 110, pair gap 19.95
west and      1,360.80   core width less field
east strips
east strip    200.16     as in the capture engine
south band    311.77     core height less field
============  =========  ===============================================

The south band is too shallow to hold the comparators as the capture engine's
does, so the west strip takes the comparators, counters, sequencer, record
builder, packer and ring controller. Its width was set from the trial's placed
density and the congestion at the channel mouths (runs/deep-trial.rst). The
logic fills the full 1,160.64 um strip at 19%, and strips of 600 and 480 um
gained no timing and saved 3 to 6% of wire, while Metal4 at channel B's west
mouth rose from 62% to 82%. So the west strip keeps the whole 1,160.64 um, and
its empty north part is the price of the 52% rule with tall macros. Channels A and B
are 692.87 um apart (402.63 um in the capture engine), and every channel is as
long as the capture engine's. Pins keep their edges and order. The trigger's
output register stays in the middle of the south band, so each of its two
wires, from the sequencer and to the east edge, is about 1.9 mm long.

Power grid. The layers and rules are those of the capture engine, with the
Metal5 straps over each macro's pin band (0 to 38.8 um) and array band
(45.5 to 336.46 um) and the vertical TopMetal1 straps across the block, 50
pairs at a pitch of 75.9 um where the capture engine has 40 at 75.6 um. The
static drop is held to 3% on each rail.

Clock trees. The capture tree is built as in release 2.1: one tree from the
port, each gate split into copies of one leaf cluster beside its registers,
and each facing pair of macros clocked from a tap of its own ahead of its read
registers. A trunk for each region is not used, because in release 2.0's run T3
it left the gated branches unbalanced against the rest of their region, with
0.99 ns of skew. The capture register skew is held to 0.30 ns at the slow
corner from the first tree on.

SRAM timing. The 1024x64 read takes 7.31 ns at the slow corner at the macro's
clock slew and load, and 7.68 ns with the 5% late derate, against 6.42 ns for
the 512x64. At 115 MHz, after the 0.261 ns uncertainty, the 0.14 ns read
enable and the read register's 0.32 ns setup,

    8.695 - 0.261 - 7.68 - 0.14 - 0.32 = +0.29 ns

are left before the macros' clock advance, so the read stays registered at the
macro as in the capture engine and the advance gives it its margin. The
advance is sized from the derivative's first tree, for that margin and for the
macros' hold windows on ``A_DIN`` and ``A_ADDR``, with the late derate on the
parts of the two clock paths that are not shared. On the first tree an
advance of 1.2 ns left the reads and the write and address setup from the west
strip within 0.15 ns of each other, and the hold on ``A_DIN`` and ``A_ADDR`` at
the fast corner at +0.22 ns without a buffer, so the advance stays at 1.2 ns.
After routing the pairs come out 1.12 to 1.53 ns ahead of their read
registers, because the tree stage times each long branch with the placement's
clock wire resistance where the router puts it on Metal4 and Metal5
(runs/deep-layout.rst). At 150 MHz the read cannot
close in one cycle, so the derivative has no fast grade. The 2048x64 takes
9.0 ns and does not fit one 115 MHz cycle.
