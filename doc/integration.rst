Integration notes
=================

The capture engine is delivered as a hard block with its GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF and the SDC of each mode. This
page lists what the chip must provide around it. Ports, commands and
registers are described in the interface description, and the floorplan and
clocking in the plan.

Placement and pins
------------------

Place the block with its west edge toward the pad front end and its east edge
toward the host link. Pins are on these edges:

=====  =================================================================
Edge   Pins
=====  =================================================================
West   ``sample_valid``, ``sample_data``
East   ``command_*``, ``readout_*``, ``trigger_out``
South  ``capture_clk``, ``host_clk``, ``capture_rst_n``, ``host_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  =================================================================

Signal routing inside the block uses Metal1 to Metal5. The block's supply pins
are its vertical TopMetal1 straps (``VDD`` and ``VSS``). TopMetal2 is free for the
chip, and the chip joins the TopMetal1 straps where its own TopMetal2 straps
cross them.

Power
-----

The block's static IR drop is judged from feed points on its TopMetal1 straps
at the pitch of an assumed chip grid of TopMetal2 straps every 100 um. The 3%
limit per rail applies to the drop inside the block from those points. Drop in
the chip's grid above them is the chip's, and the two add, so the chip must
budget its own share on top of the block's figure in the sign-off report.

Clocks and resets
-----------------

===============  ========  ============================================
Port             Period    Note
===============  ========  ============================================
``capture_clk``  8.695 ns  same clock as the pad front end's sample bus
``host_clk``     10.0 ns   asynchronous to ``capture_clk``
===============  ========  ============================================

Both reset ports are asynchronous and active low. Each is synchronized inside
the block. Hold each low for at least four cycles of its own clock.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers, so the
chip's clock tree must deliver each clock to the port at the insertion delay
that the block's Liberty gives.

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
