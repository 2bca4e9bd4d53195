Integration notes
=================

The capture engine is delivered as a hard block in two speed grades and three
revisions. One base layout serves both grades: the standard grade runs
``capture_clk`` at 115 MHz and the fast grade at 150 MHz. The derated revision,
with the stripe-disable field, and the polarity revision, with an active-low
trigger option, are made on the same base layout and are standard-grade parts.
All revisions share one outline, one set of pins and one supply grid, and
each comes with its own GDS, netlist, LEF abstract, Liberty at three corners,
SPEF at three corners and the SDC of each mode. This page lists what the chip
must provide around the block. Ports, commands and registers are described in
the interface description, and the floorplan and clocking in the plan.

Views
-----

``make views`` writes the views of each revision from its finished layout
into ``build/capture_engine/views/base``, ``views/eco`` and ``views/polarity``
below it. The LEF and the Liberty files are also released with the repository
in ``views/base``, ``views/eco`` and ``views/polarity``. The fast grade is the
base layout, so its GDS, netlist, LEF, Liberty and SPEF are those of the base.
Its own constraints and timing reports at 150 MHz are written to
``build/capture_engine/views/fast``.

============================  =============================================
File                          Contents
============================  =============================================
``capture_engine.gds``        the finished layout, with the kit's cells
``capture_engine.v``          the routed netlist, fill cells included
``capture_engine.lef``        the abstract, one macro of class BLOCK
``capture_engine_slow.lib``   timing view at ``slow_1p08V_125C``
``capture_engine_typ.lib``    timing view at ``typ_1p20V_25C``
``capture_engine_fast.lib``   timing view at ``fast_1p32V_m40C``
``capture_engine_*.spef``     parasitics of the same three corners
``capture_engine_func.sdc``   functional mode constraints
``capture_engine_shift.sdc``  scan shift constraints
``reports/timing_*.txt``      setup and hold of both modes at the slow and
                              fast corners, from the files above
============================  =============================================

The first line of every released file names the make target and the script
that wrote it. Never edit a released view by hand. Sign-off compares each one
with the view rebuilt from the layout, and fails if a LEF differs at all or a
Liberty figure by more than 1%.

Placement and pins
------------------

The die is 3,044.16 x 1,534.68 um. Place the block with its west edge toward
the pad front end and its east edge toward the host link. Both revisions have
the pins below, at the same places.

======================  =====  ======  ==========================  ================
Port                    Edge   Layer   Position (um), bit 0 first  Spacing (um)
======================  =====  ======  ==========================  ================
``sample_valid``        West   Metal3  23.10
``sample_data[63:0]``   West   Metal3  46.20 to 1511.58            23.10 to 23.52
``scan_in[7:0]``        South  Metal4  78.72 to 1041.12            137.28 to 137.76
``scan_en``             South  Metal4  1178.40
``test_mode``           South  Metal4  1315.68
``capture_rst_n``       South  Metal4  1453.44
``capture_clk``         South  Metal4  1590.72
``host_clk``            South  Metal4  1728.48
``host_rst_n``          South  Metal4  1865.76
``scan_out[7:0]``       South  Metal4  2003.04 to 2965.44          137.28 to 137.76
``trigger_out``         East   Metal3  18.90
``command_valid``       East   Metal3  33.60
``command_ready``       East   Metal3  48.72
``command_data[31:0]``  East   Metal3  63.84 to 527.94             14.70 to 15.12
``readout_valid``       East   Metal3  542.64
``readout_ready``       East   Metal3  557.76
``readout_data[63:0]``  East   Metal3  572.88 to 1515.78           14.70 to 15.12
======================  =====  ======  ==========================  ================

A position is the centre of the pin along its edge, in um from the lower left
corner of the die, so it is a y value on the west and east edges and an x value
on the south edge. Every pin shape is 0.20 um wide and reaches 0.72 um into the
block. The bits of each bus follow one another in order.
``python3 scripts/views.py pins`` prints this table from the abstracts and
fails if the two revisions differ.

The abstract blocks Metal1 to Metal5 over the whole die, so the chip routes
over the block on TopMetal2 only, and on TopMetal1 between the straps. The
supply pins are the vertical TopMetal1 straps, which run over the full height
of the die.

=======  =========  ======  ==========  ============================  ==========
Pin      Layer      Straps  Width (um)  First and last centre x (um)  Pitch (um)
=======  =========  ======  ==========  ============================  ==========
``VDD``  TopMetal1  40      5           67.88, 3016.28                75.6
``VSS``  TopMetal1  40      5           30.08, 2978.48                75.6
=======  =========  ======  ==========  ============================  ==========

Power
-----

Join the straps from your own TopMetal2 grid, with vias where your straps cross
them. The block's static IR drop is judged from feed points on its TopMetal1
straps, one on every strap every 100 um, at y = 61.34 + 100k um (k = 0 to 14).
These stand for a chip grid of horizontal TopMetal2 straps at a 100 um pitch,
600 points on each rail. If your grid feeds the straps less often, the drop
inside the block is larger than the sign-off figure. The 3% limit per rail
applies to the drop inside the block from those points. Drop in the chip's
grid above them is the chip's, and the two add, so the chip must budget its
own share on top of the block's figure in the sign-off report.

The rows of the block are closed with the kit's decap cells
``sg13g2_decap_8`` and ``sg13g2_decap_4``, and the gaps of one to three sites
with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. The base layout of release 2.1
holds 138,360 ``decap_8`` and 8,830 ``decap_4``, about 1.82 mm2 of MOS
capacitance between VDD and VSS inside the block, and every revision keeps
them. The kit's DRC
deck finds no fault beside any decap cell, as the run record "Decap cells and
Metal1 rule M1.b" shows. The chip's supply network must still provide the
decoupling that the rest of the chip needs.

Clocks and resets
-----------------

===============  ================  ============================================
Port             Period            Note
===============  ================  ============================================
``capture_clk``  8.695 ns (115     same clock as the pad front end's sample bus
                 MHz) or 6.666 ns
                 (150 MHz)
``host_clk``     10.0 ns           asynchronous to ``capture_clk``, both grades
===============  ================  ============================================

Both reset ports are active low. You can assert a reset at any time,
asynchronously to its clock. Each port is released through a two-flop
synchronizer in its own domain, so the release need not be timed to the
clock either. Hold each reset low for at least four cycles of its own clock.

- A capture reset (``capture_rst_n``) returns the whole capture domain to its
  reset state. Capture stops, the ring is emptied and ``trigger_out`` is low.
- A host reset (``host_rst_n``) returns the command decoder and the readout
  to idle and discards any reply under way. The configuration, the capture in
  progress and the ring are kept.
- Either reset empties both stream FIFOs. ``command_ready`` and
  ``readout_valid`` stay low while either side is in reset. Counted from the
  later of the two releases, ``command_ready`` rises at the fifth or sixth
  rising edge of ``host_clk`` at the rated clocks, and later at a slower
  ``capture_clk``, as the capture engine interface gives in its section on
  resets.

The path from each reset port to its synchronizer is bounded inside the block
to half the capture period, 4.35 ns in the standard grade and 3.33 ns in the
fast grade. In scan shift, hold both reset ports high, because ``test_mode``
passes them straight to every register and a low reset would clear the chains.

Timing views
------------

Each Liberty file was written in a session that had only its own corner
loaded, from the functional constraints without their driving cells, so its
arcs start at the block's pins. The Liberty models functional mode only
(``scan_en`` and ``test_mode`` low). For shift mode, time the netlist with its
SPEF and the shift SDC. The setup, hold and output arcs already contain the
block's 5% early and late derates. Set the derate of the block's instance to 1
in the chip's constraints unless you want that margin twice.

The clock pins carry the earliest and latest insertion delay from the pin to
the block's clocked elements. The values below are for a sharp edge at the pin,
and the Liberty tables give them for slower edges too. The earliest
``capture_clk`` arrival is at the SRAMs, which are clocked ahead of the
registers (1.12 to 1.45 ns at the slow corner, against 2.37 to 2.66 ns at the
registers).

========  ======  ===============  =============  ===========
Revision  Corner  Clock            Earliest (ns)  Latest (ns)
========  ======  ===============  =============  ===========
base      slow    ``capture_clk``  1.002          2.579
base      slow    ``host_clk``     1.218          1.359
base      typ     ``capture_clk``  0.638          1.615
base      typ     ``host_clk``     0.772          0.864
base      fast    ``capture_clk``  0.435          1.076
base      fast    ``host_clk``     0.529          0.589
eco       slow    ``capture_clk``  1.003          2.582
eco       slow    ``host_clk``     1.218          1.360
eco       typ     ``capture_clk``  0.638          1.615
eco       typ     ``host_clk``     0.772          0.864
eco       fast    ``capture_clk``  0.435          1.076
eco       fast    ``host_clk``     0.529          0.589
polarity  slow    ``capture_clk``  1.002          2.579
polarity  slow    ``host_clk``     1.219          1.359
polarity  typ     ``capture_clk``  0.638          1.615
polarity  typ     ``host_clk``     0.773          0.864
polarity  fast    ``capture_clk``  0.435          1.076
polarity  fast    ``host_clk``     0.529          0.589
========  ======  ===============  =============  ===========

``python3 scripts/views.py clocks`` prints this table from the Liberty files.

The SPEF of the typical corner holds the extracted capacitance as it is. The
slow corner's SPEF scales it by 1.12 and the fast corner's by 0.88, through the
capacitance unit in the header, as the sign-off corners do. Resistance is the
same in all three.

The SDC files need nothing else to read. Each port delay names a reference
pin, the clock pin of the register whose arrival stays nearest the mean of its
clock at all three corners, so the delays follow the clock tree at any corner.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers, so
the chip's clock tree must deliver each clock to the block's pin that much
earlier than to the chip's own registers at the other end of each port.
``make views`` prints the mean arrival of each clock. With the layouts of this
release it is as follows.

========  ===============  ========  ========  ========
Revision  Clock            Slow      Typical   Fast
========  ===============  ========  ========  ========
base      ``capture_clk``  2.525 ns  1.577 ns  1.050 ns
base      ``host_clk``     1.432 ns  0.903 ns  0.607 ns
eco       ``capture_clk``  2.525 ns  1.577 ns  1.050 ns
eco       ``host_clk``     1.433 ns  0.903 ns  0.607 ns
polarity  ``capture_clk``  2.525 ns  1.577 ns  1.050 ns
polarity  ``host_clk``     1.433 ns  0.903 ns  0.607 ns
========  ===============  ========  ========  ========

The fast grade has the base's arrivals.
These arrivals include the ``sg13g2_buf_4`` that the constraints assume at
every input, so they lie a little above the Liberty's values for a sharp edge.

============================  =======  ============================
Ports                         Clock    Budget outside the block
============================  =======  ============================
``sample_*`` (inputs)         capture  3.5 ns
``command_*``, ``readout_*``  host     4.5 ns in and out
``trigger_out``               capture  4.8 ns
scan and test ports           both     4.35 ns (func), 8 ns (shift)
============================  =======  ============================

The budgets are the same number of nanoseconds in both grades. At 150 MHz an
input on the west edge therefore has 2.97 ns inside the block to its first
register, and ``trigger_out`` leaves 1.67 ns after the mean clock arrival, at
the slow corner with the uncertainty counted. ``trigger_out`` rises exactly
four capture cycles after the sample that caused it is taken, for every sample,
in both grades.

Release 2.0 at the chip
~~~~~~~~~~~~~~~~~~~~~~~

A chip built around release 1.1 needs these changes for release 2.0:

- Balance the clock trees to the new arrivals above. The mean ``capture_clk``
  arrival is 0.05 ns earlier at the slow corner than release 1.1's (2.442 ns)
  and the same at the fast corner, and the mean ``host_clk`` arrival is 0.09 ns
  later at the slow corner (1.299 ns) and 0.06 ns later at the fast corner. The
  block's own sign-off cannot see a shift of its insertion delay, because its
  port budgets count from the mean arrival, so only the chip's timing shows it.
- The SRAMs are clocked earlier than before, so the earliest ``capture_clk``
  arrival in the Liberty views is lower. Nothing at the ports follows the
  SRAMs' clock.
- Read the fast grade's constraints from ``views/fast`` where the chip runs
  the capture clock at 150 MHz, with the base's Liberty, LEF and GDS.
- The pins, the outline, the supply straps and the programming model are
  unchanged.

Release 2.1 at the chip
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 gates the clocks of the registers that hold their value, and its
workload power falls from 52.3 to 33.0 mW in the fast grade and from 41.6 to
26.7 mW in the standard grade (26.7 mW in the derated revision and 26.7 mW in
the polarity revision). Budget the block's supply current from these figures.

The pins, the outline, the supply straps, the programming model and the
trigger latency are unchanged. The clock trees are not: the mean register
arrival of ``capture_clk`` is later than release 2.0's by more than the 50 ps
that a drop-in replacement allows, so a chip that takes release 2.1 in place
of release 2.0 must balance its capture tree to the new arrivals:

=================  ======  ========  ========  ===========
Clock              Corner  2.0 (ns)  2.1 (ns)  Change (ns)
=================  ======  ========  ========  ===========
``capture_clk``    slow    2.393     2.538     +0.145
``capture_clk``    fast    0.999     1.055     +0.056
``host_clk``       slow    1.385     1.413     +0.028
``host_clk``       fast    0.598     0.609     +0.011
=================  ======  ========  ========  ===========

These are the means over the registers, by ``make clock-regions``, of the
routed base of each release. The Liberty views above carry the 2.1 arrivals.
The block's own sign-off cannot see the shift, because its port budgets count
from the mean arrival, so only the chip's timing shows it. With the chip's
capture tree balanced to the new arrival, the block's ports keep the budgets
that it signs off with.

Release 3.1 at the chip
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 mends three faults of the RTL and lays out every revision and the
derivative again. A host reset falling close to a capture edge could carry
out a ``WRITE``, ``ARM`` or ``STOP`` in part, a capture reset during a write of
0x002 could clear the polarity revision's bit, and the sequencer went on
evaluating two samples after a post-trigger count had ended the capture.

The pins, the outline, the supply straps, the programming model, the trigger
latency and the port budgets are unchanged. Two rules at the ports changed,
as the capture engine interface gives in its sections on resets and on the
trigger sequencer. A host reset now carries out or discards each command that
it cuts off as a whole, and an ``ARM`` or ``STOP`` that it does not discard can
take effect up to the second capture edge after ``host_rst_n`` falls. Once a
status read shows the engine idle after a post-trigger count, the level, the
counts and ``trigger_out`` no longer move.

The workload power is 27.3 mW in the standard grade (in all three revisions)
and 33.8 mW in the fast grade, 0.6 and 0.8 mW more than release 3.0's, and
the derivative's is 28.1 mW, 1.7 mW less than release 3.0's. Budget the block's supply current from these figures.

The clock trees are new. The capture engine's mean register arrivals moved
by less than the 50 ps that a drop-in replacement allows:

=================  ======  ========  ========  ===========
Clock              Corner  3.0 (ns)  3.1 (ns)  Change (ns)
=================  ======  ========  ========  ===========
``capture_clk``    slow    2.538     2.560     +0.022
``capture_clk``    fast    1.055     1.068     +0.013
``host_clk``       slow    1.413     1.366     -0.047
``host_clk``       fast    0.609     0.580     -0.029
=================  ======  ========  ========  ===========

The derivative's capture tree is shorter than release 3.0's: its mean
``capture_clk`` arrival is 2.436 ns at the slow corner and 1.012 ns at the
fast corner, 0.430 ns and 0.172 ns earlier, and its ``host_clk`` arrival is
1.564 ns and 0.678 ns, 0.019 ns and 0.012 ns earlier. A chip that takes the
derivative of release 3.1 in place of release 3.0's must balance its capture
tree to the new arrival.

Release 3.2 at the chip
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 keeps release 3.1's RTL and lays out the capture engine's base
again with new clock trees; the derated and polarity revisions are made on it
again, and the derivative is release 3.1's layout. The pins, the outline,
the supply straps, the programming model, the trigger latency and the port
budgets are unchanged, and so are the derivative's views.

The workload power is 27.1 mW in the standard grade, in all three
revisions, and 33.5 mW in the fast grade, 0.2 and 0.3 mW less than release
3.1's. Budget the block's
supply current from these figures.

The mean register arrivals moved as follows (``make clock-regions`` on the
routed base of each release):

=================  ======  ========  ========  ========  ===========  ===========
Clock              Corner  2.0 (ns)  3.1 (ns)  3.2 (ns)  3.2 - 3.1    3.2 - 2.0
=================  ======  ========  ========  ========  ===========  ===========
``capture_clk``    slow    2.393     2.560     2.525     -0.035       +0.132
``capture_clk``    fast    0.999     1.068     1.050     -0.018       +0.051
``host_clk``       slow    1.385     1.366     1.432     +0.066       +0.047
``host_clk``       fast    0.598     0.580     0.607     +0.027       +0.009
=================  ======  ========  ========  ========  ===========  ===========

The capture tree moved by less than 50 ps against release 3.1's. The host
tree's arrival is within 50 ps of release 2.0's, but 0.066 ns later than
release 3.1's at the slow corner, so a chip that takes release 3.2 in place
of release 3.1 must balance its host tree to the new arrival. Against
release 3.0 (2.538, 1.055, 1.413 and 0.609 ns) every mean moved by less
than 50 ps.

Test
----

Scan is full scan in eight chains. In shift mode drive both clock ports at
25 MHz and hold ``scan_en`` and ``test_mode`` high. Chains 0 to 6 shift on
``capture_clk`` and chain 7 on ``host_clk``. While ``test_mode`` is high, each reset
port reaches its flops directly, so the tester controls reset. In functional
mode tie ``scan_en``, ``test_mode`` and ``scan_in`` low.

The SRAMs' BIST ports are tied off inside the block. Memory test runs through
the command stream (``MEMTEST``).

Spare cells
-----------

The base layout carries 23 islands of spare cells for changes in the metal
layers, so every revision built on it has them. They sit among the
logic that they serve, in the channels between the SRAMs and in a row across
the south band. A logic island holds 21 spares and six ties, and a south
island 16 spares, more of them strong buffers, and four ties:

====================  ============  ============
Cell                  Logic island  South island
====================  ============  ============
``sg13g2_nand2_1``    3             1
``sg13g2_nor2_1``     3             1
``sg13g2_inv_1``      3             2
``sg13g2_buf_2``      2             2
``sg13g2_buf_8``      1             4
``sg13g2_xor2_1``     2             1
``sg13g2_mux2_1``     2             1
``sg13g2_a21o_1``     2             1
``sg13g2_sdfrbpq_1``  3             3
====================  ============  ============

The ring controller's island holds five flops, the four that the polarity
change takes and one to spare.

The islands, with their centres in um from the lower left corner of the die,
are these:

===========  ===========  ============  ============  ===============
Island       Region       x (um)        y (um)        Clock of flops
===========  ===========  ============  ============  ===============
comparators  west         335           352           ``capture_clk``
sequencer    west         802           201           ``capture_clk``
packer       west         150           1202          ``capture_clk``
ring         west         618           465           ``capture_clk``
select0      channel 0 A  909           1240          ``capture_clk``
read0A       channel 0 A  796           1278          ``capture_clk``
read0B       channel 0 B  795           760           ``capture_clk``
select1      channel 1 A  1590          1241          ``capture_clk``
read1A       channel 1 A  1614          1274          ``capture_clk``
read1B       channel 1 B  1614          760           ``capture_clk``
select2      channel 2 A  2178          1239          ``capture_clk``
read2A       channel 2 A  2440          1278          ``capture_clk``
read2B       channel 2 B  2439          764           ``capture_clk``
south0 to 6  south band   206 to 2606   261           ``capture_clk``
decoder      east         2889          291           ``capture_clk``
trigger      east         2848          23            ``capture_clk``
fifos        east         2931          822           ``host_clk``
===========  ===========  ============  ============  ===============

The south islands lie every 400 um. In the netlist a spare is named
``spare_<island>_<cell>_<n>`` and a tie ``spare_tie_<n>``. The gates have
every input tied low and their outputs open. The flops have their data input
tied low and their reset tied inactive, and they are clocked from the
free-running tree of their domain. Their scan inputs are stitched into the
chains of their domain, so chains 0 to 6 hold 68 spare flops among their 945
or 946 flops and chain 7 holds three among its 348. Generate your patterns
from the netlist of the revision that you use. The spares add no pins.

Derated revision
----------------

The derated revision is the base layout with the stripe-disable change made on
its routed metal. Its outline, pins and supply straps are those of the base
revision, and its SDC is written from the same constraints, so the same
floorplan, power grid and budgets serve both. Use the derated revision's own
netlist, GDS, Liberty and SPEF with it, because the change adds and removes
cells and routes the nets that they touch again. The two revisions' views
share their cell and library names, so a chip loads one revision at a time.

What differs at the ports is this.

- Bits 13:11 of the ring configuration register (0x002) are the stripe-disable
  field, and read back as written. On the base revision they read as zero.
- ``ARM`` with all three stripes disabled is refused with error 4.
- A write that changes the field empties the ring, as ``ARM`` does.

The interface description, section "Derated revision", gives the whole
behaviour.

In the released timing views, the latest ``capture_clk`` arrival of the
derated revision lies 0.105 ns after the base's at the slow corner, because
the change's flops joined leaves of the tree, and the mean arrivals differ by
6 ps or less. The derated revision is a standard-grade part and is signed off
at 115 MHz.

Polarity revision
-----------------

The polarity revision is the base layout with a metal change that builds one
register bit from spare cells. The change is wired on Metal1 to Metal3 with
Via1 and Via2, and Metal4, Metal5 and the layers above are those of the base
revision. Its outline, pins, supply straps and budgets are those of the base
revision. Use its own netlist, GDS, Liberty and SPEF with it. The change takes
40 spares. Thirteen cells of the ring controller's island, five flops among
them, hold the bit, its data and strobe stages, its two reset stages and its
read-back. Ten cells of the decoder's island, four of the trigger output's
island and seven of the south band build the new revision value in the reply
and the XOR that drives the port, and six buffers of the south band repeat the
long nets between the islands, among them the bit on its way east and the
overlap of the reset ports on its way west. One net of the base, bit 14 of the
staged write data, runs above Metal3 everywhere, so the change keeps its wires
on every layer and adds a branch on Metal2 and Metal3. The other 534 spare
cells stay in place for later changes. The polarity revision is a standard-
grade part and is signed off at 115 MHz.

Bit 14 of the ring configuration register (0x002) sets the level of
``trigger_out``:

======  ==========  ===================================================
Bit 14  Idle level  Trigger
======  ==========  ===================================================
0       low         one-cycle high pulse, as in the base revision
1       high        one-cycle low pulse
======  ==========  ===================================================

The pulse comes four capture cycles after the sample that caused it, with
either level. The port is the output register of the trigger XOR the bit, so
it keeps its idle level while a capture reset clears that register. A
capture reset alone or a host reset alone keeps the bit. The bit is cleared
only while both reset ports are asserted together, so hold ``capture_rst_n``
and ``host_rst_n`` low together at power-up, for at least four cycles of each
clock. Until then the bit, and with it the idle level of ``trigger_out``, is
unknown. Since the bit's reset is the overlap of the two ports, a reset of one
domain never clears the bit, however soon it follows a reset of the other.

A write of 0x002 sets the post-trigger depth and bit 14 together, so software
that rewrites the register with bit 14 clear selects the active-high level.
Keep the bit in every write of the register. Writes while armed are refused
with error 3, as for every register. When the bit changes, the pin moves to
its new idle level at once, which logic that reacts to an edge of
``trigger_out`` sees as a trigger, so change the bit while your logic ignores
the port. The pin has its new level by the time the write's ack appears on
``readout_data``. Bits 13:11 read as zero, because the revision has no
stripe-disable field. The interface description, section "Polarity
revision", gives the whole behaviour.

The revision register (0x000) reads as follows. The derated revision reads
the same value as the base revision.

=================  ========
Revision           0x000
=================  ========
base               0x0001
derated            0x0001
polarity           0x0002
=================  ========

Deep-memory derivative
----------------------

``capture_engine_deep`` is delivered as a hard block of its own, beside the
capture engine. It has the capture engine's ports, clocks, resets, modes,
scan chains and port budgets, one speed grade (``capture_clk`` at 115 MHz) and
one revision, and its programming model differs only where the depth of 3,072
lines shows (interface description, section "Deep-memory derivative"). Its
views are built by ``make deep-views-base`` into
``build/capture_engine_deep/views/base`` and released in ``views/deep``
(``capture_engine_deep.lef`` and ``capture_engine_deep_{slow,typ,fast}.lib``).

The die is 3,815.04 x 1,920.24 um. Pins keep the capture engine's edges,
layers and order, spread over the longer edges:

======================  =====  ======  ==========================  ================
Port                    Edge   Layer   Position (um), bit 0 first  Spacing (um)
======================  =====  ======  ==========================  ================
``sample_valid``        West   Metal3  26.04
``sample_data[63:0]``   West   Metal3  55.02 to 1894.20            28.98 to 29.40
``scan_in[7:0]``        South  Metal4  96.48 to 1303.68            172.32 to 172.80
``scan_en``             South  Metal4  1476.48
``test_mode``           South  Metal4  1648.80
``capture_rst_n``       South  Metal4  1821.12
``capture_clk``         South  Metal4  1993.92
``host_clk``            South  Metal4  2166.24
``host_rst_n``          South  Metal4  2338.56
``scan_out[7:0]``       South  Metal4  2511.36 to 3718.56          172.32 to 172.80
``trigger_out``         East   Metal3  20.58
``command_valid``       East   Metal3  39.48
``command_ready``       East   Metal3  58.38
``command_data[31:0]``  East   Metal3  77.28 to 659.40             18.48 to 18.90
``readout_valid``       East   Metal3  678.30
``readout_ready``       East   Metal3  697.20
``readout_data[63:0]``  East   Metal3  715.68 to 1899.66           18.48 to 18.90
======================  =====  ======  ==========================  ================

=======  =========  ======  ==========  ============================  ==========
Pin      Layer      Straps  Width (um)  First and last centre x (um)  Pitch (um)
=======  =========  ======  ==========  ============================  ==========
``VDD``  TopMetal1  50      5           68.03, 3787.13                75.9
``VSS``  TopMetal1  50      5           30.08, 3749.18                75.9
=======  =========  ======  ==========  ============================  ==========

``python3 scripts/views.py pins views/deep/capture_engine_deep.lef`` prints
both tables. Static drop is judged as for the capture engine, from feed points
on every strap every 100 um, at y = 61.34 + 100k um (k = 0 to 18), 950 points
on each rail.

The derivative's clock trees are its own, and no trim cell sits at its clock
ports, so its insertion delay is that of its own trees and moved with release
3.1 (see Release 3.1 at the chip). The timing views give its arrivals (``python3 scripts/views.py clocks`` on
``views/deep/*.lib``):

======  ===============  =============  ===========
Corner  Clock            Earliest (ns)  Latest (ns)
======  ===============  =============  ===========
slow    ``capture_clk``  1.029          2.453
slow    ``host_clk``     1.382          1.493
typ     ``capture_clk``  0.650          1.529
typ     ``host_clk``     0.880          0.965
fast    ``capture_clk``  0.439          1.020
fast    ``host_clk``     0.606          0.666
======  ===============  =============  ===========

The mean register arrival of ``capture_clk`` is 2.436 ns at the slow corner
and 1.012 ns at the fast corner, and that of ``host_clk`` 1.564 ns and
0.678 ns (run REL14, runs/signoff-rel14.rst). The port budgets count from
these means as in the capture engine.

At the chip the derivative differs from the capture engine as follows:

- The outline, the pin positions and the supply straps are those above.
- ``capture_clk`` runs at 115 MHz only. There is no fast grade, no derated
  revision and no polarity revision.
- The revision register reads 0x0003, and the ring configuration holds bit 11
  of the post-trigger depth in bit 15.
- A ``MEMTEST`` takes 44,032 capture cycles, twice the capture engine's.
- The layout carries 25 spare-cell islands with the capture engine's mix, nine
  of them in a row across the south band.

Producing the views
-------------------

``make views`` builds the three revisions from ``final.odb``, ``eco.odb`` and
``polarity.odb``, and the fast grade's constraints and reports from
``final.odb``, writing each Liberty file and each SPEF in a session of its
own. ``make views-base``, ``make views-eco``, ``make views-polarity`` and
``make views-fast`` build one of them. ``make release-views`` copies the LEF
and the Liberty files of the three revisions into ``views/``, unchanged. Run it after the
layout that you sign off has been built and before ``make signoff``, whose
sign-off of each revision compares the released copies with the views built
from its layout. Commit the result together with the layout's sign-off record.
