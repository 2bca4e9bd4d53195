Integration notes
=================

The capture engine is delivered as a hard block in two revisions, the base
revision and the derated revision with the stripe-disable field. Both share
one outline, one set of pins and one supply grid, and each comes with its own
GDS, netlist, LEF abstract, Liberty at three corners, SPEF at three corners
and the SDC of each mode. The polarity revision is the base revision with
one metal change, and its own section below gives what differs. This page
lists what the chip must provide around the block. Ports, commands and
registers are described in the interface description, and the floorplan and
clocking in the plan.

Views
-----

``make views`` writes the views of each revision from its finished layout
into ``build/capture_engine/views/base`` and ``build/capture_engine/views/eco``.
The LEF and the Liberty files are also released with the repository in
``views/base`` and ``views/eco``.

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
with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. The base layout holds 143,416
``decap_8`` and 9,128 ``decap_4``, about 1.89 mm2 of MOS capacitance between
VDD and VSS inside the block, and every revision keeps them. The kit's DRC
deck finds no fault beside any decap cell, as the run record "Decap cells and
Metal1 rule M1.b" shows. The chip's supply network must still provide the
decoupling that the rest of the chip needs.

Clocks and resets
-----------------

===============  ========  ============================================
Port             Period    Note
===============  ========  ============================================
``capture_clk``  8.695 ns  same clock as the pad front end's sample bus
``host_clk``     10.0 ns   asynchronous to ``capture_clk``
===============  ========  ============================================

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
  rising edge of ``host_clk``, as the capture engine interface gives in its
  section on resets.

The path from each reset port to its synchronizer is bounded to 4.35 ns inside
the block. In scan shift, hold both reset ports high, because ``test_mode``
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
``capture_clk`` arrival is at the SRAMs, which are clocked about 1 ns ahead of
the registers.

========  ======  ===============  =============  ===========
Revision  Corner  Clock            Earliest (ns)  Latest (ns)
========  ======  ===============  =============  ===========
base      slow    ``capture_clk``  1.262          2.466
base      slow    ``host_clk``     1.130          1.201
base      typ     ``capture_clk``  0.786          1.526
base      typ     ``host_clk``     0.712          0.756
base      fast    ``capture_clk``  0.522          1.020
base      fast    ``host_clk``     0.483          0.515
eco       slow    ``capture_clk``  1.263          2.468
eco       slow    ``host_clk``     1.130          1.201
eco       typ     ``capture_clk``  0.787          1.532
eco       typ     ``host_clk``     0.712          0.756
eco       fast    ``capture_clk``  0.523          1.023
eco       fast    ``host_clk``     0.483          0.515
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
base      ``capture_clk``  2.442 ns  1.511 ns  1.000 ns
base      ``host_clk``     1.299 ns  0.809 ns  0.541 ns
eco       ``capture_clk``  2.445 ns  1.512 ns  1.001 ns
eco       ``host_clk``     1.299 ns  0.809 ns  0.541 ns
========  ===============  ========  ========  ========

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

``trigger_out`` rises exactly four capture cycles after the sample that caused
it is taken, for every sample.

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

The islands, with their centres in um from the lower left corner of the die,
are these:

===========  ===========  ============  ============  ===============
Island       Region       x (um)        y (um)        Clock of flops
===========  ===========  ============  ============  ===============
comparators  west         368           332           ``capture_clk``
sequencer    west         781           172           ``capture_clk``
packer       west         171           1153          ``capture_clk``
ring         west         959           346           ``capture_clk``
select0      channel 0 B  1138          724           ``capture_clk``
read0A       channel 0 A  823           1277          ``capture_clk``
read0B       channel 0 B  815           763           ``capture_clk``
select1      channel 1 B  1540          724           ``capture_clk``
read1A       channel 1 A  1619          1277          ``capture_clk``
read1B       channel 1 B  1620          763           ``capture_clk``
select2      channel 2 B  2136          724           ``capture_clk``
read2A       channel 2 A  2445          1278          ``capture_clk``
read2B       channel 2 B  2445          763           ``capture_clk``
south0 to 6  south band   210 to 2610   264           ``capture_clk``
decoder      east         2870          299           ``capture_clk``
trigger      east         2849          26            ``capture_clk``
fifos        east         2938          818           ``host_clk``
===========  ===========  ============  ============  ===============

The south islands lie every 400 um. In the netlist a spare is named
``spare_<island>_<cell>_<n>`` and a tie ``spare_tie_<n>``. The gates have
every input tied low and their outputs open. The flops have their data input
tied low and their reset tied inactive, and they are clocked from the
free-running tree of their domain. Their scan inputs are stitched into the
chains of their domain, so chains 0 to 6 hold 66 spare flops among their 859
or 860 flops and chain 7 holds three among its 348. Generate your patterns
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

In the released timing views, the insertion delays of the two revisions
differ by 6 ps or less, and the setup, hold and output arcs of the ports by
10 ps or less. The minimum period of ``capture_clk`` at the slow corner is
7.625 ns on the base revision and 7.870 ns on the derated revision, so both
meet the 8.695 ns period.

Polarity revision
-----------------

The polarity revision is the base layout with a metal change that builds one
register bit from spare cells. The change is wired on Metal1 to Metal3 with
Via1 and Via2, and Metal4, Metal5 and the layers above are those of the base
revision. Its outline, pins, supply straps and budgets are those
of the base revision. Use its own netlist, GDS, Liberty and SPEF with it.
The change takes 20 spares: the three flops and six gates of the ring
controller's island hold the bit, its enable, its reset and its read-back,
four gates of the decoder's island the new revision value, the XOR of the
trigger output's island drives the port's buffer, and six buffers of the
south band carry the bit to the east and the host reset to the west. The
other 552 spares stay free for later changes.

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
unknown. Each reset counts as asserted for a few capture cycles after its port
rises, so to keep the bit through resets of both domains in turn, release one
reset at least four capture cycles before you assert the other.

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

Producing the views
-------------------

``make views`` builds both revisions from ``final.odb`` and ``eco.odb``,
writing each Liberty file and each SPEF in a session of its own. Both took
1 minute 47 seconds with two jobs of four threads. ``make views-base`` and
``make views-eco`` build one revision. ``make release-views`` copies the LEF
and the Liberty files of both into ``views/``, unchanged. Run it after the
layout that you sign off has been built and before ``make signoff``, whose
sign-off of each revision compares the released copies with the views built
from its layout. Commit the result together with the layout's sign-off record.
