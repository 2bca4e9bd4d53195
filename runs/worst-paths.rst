Worst paths of run REL11
========================

Release 2.1 signs off one base layout as two grades. Sign-off times the fast
grade (``capture_engine_fast``) with the capture clock at 6.666 ns (150 MHz)
and the standard grade (``capture_engine-base``) at 8.695 ns (115 MHz), with
the host clock at 10 ns in both. The tables give the worst path of each path
group in run REL11 (``make -j3 signoff THREADS=4`` on a clean checkout of
commit e681373), in mode ``func`` with setup at ``slow_1p08V_125C`` and hold
at ``fast_1p32V_m40C``. Slack and delays are in ns. The paths come from the
excerpts that ``make worst-paths`` wrote from both sign-off folders, and the
Limit column was filled in from the reports. The release run REL12 (commit
04c865a) rebuilt the same layouts, and its 112 timing reports and tables of
both grades (``timing/*/*/*.rpt`` and ``*.tsv`` of each sign-off folder) match
REL11's line for line once the checkout's path is taken out, so these are
the worst paths of the release run too. Give each grade its own folder:

::

    make worst-paths SIGNOFF_RUN=build/signoff/capture_engine_fast BUILD=build/worst/fast
    make worst-paths SIGNOFF_RUN=build/signoff/capture_engine-base BUILD=build/worst/base

A cell stage is the delay from the previous pin to the cell's output, so it
includes the wire into the cell. The clock latency runs from the clock edge
to the launching and capturing clock pins, and for a port to its reference
pin. Both grades time the same cells and wires, so every group has the same
worst path at both grades and only the slack moves with the capture period.

Setup
-----

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 7 7 10 24 24

   * - Group
     - Start
     - End
     - Slack, 150 MHz
     - Slack, 115 MHz
     - Clock latency, launch and capture
     - Largest stages
     - Limit
   * - ``capture_clk``
     - ``stripes[1].bank3.macro``
     - ``stripes[1].bank3.read_data[62]$_DFF_P_``
     - +0.090
     - +2.058
     - 1.631, 2.367
     - | 6.762 cell ``A_DOUT[62]`` of the macro
       | 0.143 cell ``stripes[1].bank3._311_/X`` (sg13g2_and2_1)
     - SRAM read. The access takes 6.76 ns with the late derate, and the
       macro is clocked 0.74 ns ahead of its read register, against 0.89 ns
       on release 2.0's worst bank.
   * - ``host_clk``
     - ``readout_ready`` (input port)
     - ``readout_fifo.read_data_gate.gate_copy6`` (clock gating check)
     - +2.177
     - +2.177
     - 1.466, 0.949
     - | 0.834 cell ``load_slew88362/X`` (sg13g2_buf_1)
       | 0.450 cell ``readout_fifo.read_data_gate._04_/Y`` (sg13g2_o21ai_1)
     - Port budget (4.5 ns input delay) into the enable of the FIFO's read
       register gate, whose clock arrives 0.46 ns before the mean.
   * - path delay
     - ``readout_fifo.g_word[8].stored[57]$_DFF_P_``
     - ``readout_fifo.read_data[57]$_DFF_PP0_``
     - +1.650
     - 
     - 
     - 
     - Crossing bound of half the capture period into the host domain.
   * - asynchronous
     - ``capture_reset_synchronizer.second_stage$_DFF_PN0_``
     - ``stripes[1].bank0.read_pending$_DFF_PN0_``
     - +2.652
     - 
     - 
     - 
     - Reset tree to the far banks.

Hold
----

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 8 12 18

   * - Group
     - Start
     - End
     - Slack
     - Clock latency, launch and capture
     - Limit
   * - ``capture_clk``
     - ``capture_reset_synchronizer.first_stage$_DFF_PN0_``
     - ``capture_reset_synchronizer.second_stage$_DFF_PN0_``
     - +0.072
     - 0.964, 1.066
     - Synchronizer stages with no logic between them, and 0.10 ns of skew
       between their leaves.
   * - ``host_clk``
     - ``readout_fifo.write_pointer_synchronizer.first_stage[0]$_DFF_PP0_``
     - ``readout_fifo.write_pointer_synchronizer.data_out[0]$_DFF_PP0_``
     - +0.071
     - 0.565, 0.625
     - The same, 0.06 ns of skew.
   * - asynchronous
     - ``capture_stream_reset_synchronizer.second_stage$_DFF_PN0_``
     - ``command_fifo.read_data[23]$_DFF_PP0_``
     - +0.346
     - 
     - Removal at the reset pins.

Against release 2.0
-------------------

At 150 MHz the SRAM read is still the worst path, now of stripe 1's bank 3
with +0.090 ns, against +0.155 ns of stripe 0's bank 1 in run REL10. The
clock tree stage hangs each facing pair of macros on a tap 1.2 ns ahead of the
mean register arrival in its estimate, and stripe 1's lower pair came out at
1.09 ns there and 0.74 ns ahead of its read registers once routed and
extracted. The counter increment path that the flow's own reading put first
in runs T1 to T5 has more slack in sign-off's. Hold is +0.071 ns against
+0.064 ns, on the synchronizers as before. The host group's worst path now
ends at a clock gate's enable rather than at the read register itself.
