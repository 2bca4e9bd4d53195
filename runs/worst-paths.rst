Worst paths of run REL3
=======================

``make worst-paths`` wrote the tables below from the sign-off reports of run
REL3 (``make signoff`` on a clean checkout of commit 91690d7), and the Limit
column was then filled in from the paths.

Mode func, setup at slow_1p08V_125C and hold at fast_1p32V_m40C, from the sign-off timing reports.
Paths are grouped by the clock that captures them, and slack and delays are in ns.
A cell stage is the delay from the previous pin to the cell's output, so it holds the wire
into the cell as well. A net stage is the wire into the endpoint. The clock latency is taken
from the clock edge to the launching and capturing clock pins (for a port, to its reference pin).

capture_clk setup at slow_1p08V_125C, period 8.695 ns
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 8 12 32 20

   * - Start
     - End
     - Slack
     - Clock latency, launch and capture
     - Largest stages
     - Limit
   * - ``command_decoder.command[20]$_DFFE_PP0P_``
     - ``trigger_sequencer.g_level[3].g_condition[2].u_pattern_gate.gate`` (clock gating check)
     - +1.153
     - 2.583, 2.057
     - | 1.398 cell ``trigger_sequencer._1108_/Y`` (sg13g2_nor2_1)
       | 1.291 cell ``_4084_/Y`` (sg13g2_nand2_1)
       | 1.147 cell ``trigger_sequencer._1109_/Y`` (sg13g2_nand2b_1)
     - the configuration bus from ``command_decoder`` in the east strip to a clock-gate enable of the sequencer in the west region: two small gates drive long wires (1.3 to 1.4 ns each), and the gate is clocked 0.53 ns before the launching register
   * - ``command_decoder.command[24]$_DFFE_PP0P_``
     - ``patterns[3].comparator.g_word[6].u_gate.gate`` (clock gating check)
     - +1.255
     - 2.583, 1.906
     - | 1.485 cell ``patterns[3].comparator.g_word[6].u_gate._02_/Y`` (sg13g2_o21ai_1)
       | 1.420 cell ``_4085_/Y`` (sg13g2_nand3_1)
       | 0.539 cell ``patterns[3].comparator._0375_/Y`` (sg13g2_nor2_1)
     - the same bus to a pattern comparator's clock-gate enable
   * - ``command_decoder.command[18]$_DFFE_PP0P_``
     - ``patterns[4].comparator.cfg_read_data[8]$_DFF_PP0_``
     - +1.261
     - 2.584, 2.312
     - | 1.044 cell ``_4236_/X`` (sg13g2_buf_1)
       | 0.818 cell ``fanout81010/X`` (sg13g2_buf_1)
       | 0.689 cell ``_4102_/X`` (sg13g2_buf_2)
     - the same bus to a comparator's read-back register, through a chain of small buffers

host_clk setup at slow_1p08V_125C, period 10 ns
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 8 12 32 20

   * - Start
     - End
     - Slack
     - Clock latency, launch and capture
     - Largest stages
     - Limit
   * - ``readout_ready`` (input port)
     - ``readout_fifo.read_data[53]$_DFFE_PP0P_``
     - +1.682
     - 1.417, 1.251
     - | 0.460 cell ``readout_fifo._4584_/X`` (sg13g2_and4_1)
       | 0.453 cell ``readout_fifo._4581_/Y`` (sg13g2_a22oi_1)
       | 0.256 cell ``readout_fifo._3741_/X`` (sg13g2_and3_2)
     - the ``readout_ready`` port through the readout FIFO's read-word multiplexer
   * - ``readout_ready`` (input port)
     - ``readout_fifo.read_data[15]$_DFFE_PP0P_``
     - +1.830
     - 1.417, 1.252
     - | 0.461 cell ``readout_fifo._4099_/X`` (sg13g2_and4_2)
       | 0.326 cell ``readout_fifo._4097_/Y`` (sg13g2_a22oi_1)
       | 0.256 cell ``readout_fifo._3741_/X`` (sg13g2_and3_2)
     - the same port and multiplexer, bit 15
   * - ``readout_ready`` (input port)
     - ``readout_fifo.read_data[2]$_DFFE_PP0P_``
     - +1.885
     - 1.417, 1.252
     - | 0.395 cell ``readout_fifo._3882_/X`` (sg13g2_and4_2)
       | 0.289 cell ``readout_fifo._3872_/Y`` (sg13g2_a22oi_1)
       | 0.256 cell ``readout_fifo._3741_/X`` (sg13g2_and3_2)
     - the same port and multiplexer, bit 2

capture_clk hold at fast_1p32V_m40C, period 8.695 ns
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 8 12 32 20

   * - Start
     - End
     - Slack
     - Clock latency, launch and capture
     - Largest stages
     - Limit
   * - ``command_fifo.write_pointer_synchronizer.first_stage[1]$_DFF_PP0_``
     - ``command_fifo.write_pointer_synchronizer.data_out[1]$_DFF_PP0_``
     - +0.076
     - 0.975, 1.077
     - | 0.107 cell ``command_fifo.write_pointer_synchronizer.first_stage[1]$_DFF_PP0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``command_fifo.write_pointer_synchronizer.data_out[1]$_DFF_PP0_/D``
     - synchronizer stages with no logic between them; the second stage is clocked 0.10 ns later
   * - ``readout_fifo.read_active_synchronizer.first_stage$_DFF_PP0_``
     - ``readout_fifo.read_active_synchronizer.data_out$_DFF_PP0_``
     - +0.077
     - 0.985, 1.089
     - | 0.108 cell ``readout_fifo.read_active_synchronizer.first_stage$_DFF_PP0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``readout_fifo.read_active_synchronizer.data_out$_DFF_PP0_/D``
     - the same, in the readout FIFO
   * - ``command_fifo.write_pointer_synchronizer.first_stage[0]$_DFF_PP0_``
     - ``command_fifo.write_pointer_synchronizer.data_out[0]$_DFF_PP0_``
     - +0.077
     - 0.975, 1.078
     - | 0.108 cell ``command_fifo.write_pointer_synchronizer.first_stage[0]$_DFF_PP0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``command_fifo.write_pointer_synchronizer.data_out[0]$_DFF_PP0_/D``
     - the same, bit 0

host_clk hold at fast_1p32V_m40C, period 10 ns
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 8 12 32 20

   * - Start
     - End
     - Slack
     - Clock latency, launch and capture
     - Largest stages
     - Limit
   * - ``command_fifo.read_pointer_synchronizer.first_stage[0]$_DFF_PP0_``
     - ``command_fifo.read_pointer_synchronizer.data_out[0]$_DFF_PP0_``
     - +0.070
     - 0.559, 0.617
     - | 0.104 cell ``command_fifo.read_pointer_synchronizer.first_stage[0]$_DFF_PP0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``command_fifo.read_pointer_synchronizer.data_out[0]$_DFF_PP0_/D``
     - synchronizer stages with no logic between them; the second stage is clocked 0.06 ns later
   * - ``readout_fifo.write_pointer_synchronizer.first_stage[4]$_DFF_PP0_``
     - ``readout_fifo.write_pointer_synchronizer.data_out[4]$_DFF_PP0_``
     - +0.072
     - 0.549, 0.607
     - | 0.102 cell ``readout_fifo.write_pointer_synchronizer.first_stage[4]$_DFF_PP0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``readout_fifo.write_pointer_synchronizer.data_out[4]$_DFF_PP0_/D``
     - the same, in the readout FIFO
   * - ``readout_fifo.write_pointer_synchronizer.first_stage[2]$_DFF_PP0_``
     - ``readout_fifo.write_pointer_synchronizer.data_out[2]$_DFF_PP0_``
     - +0.074
     - 0.549, 0.607
     - | 0.103 cell ``readout_fifo.write_pointer_synchronizer.first_stage[2]$_DFF_PP0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``readout_fifo.write_pointer_synchronizer.data_out[2]$_DFF_PP0_/D``
     - the same, bit 2

Other path groups
-----------------

- asynchronous, setup at slow_1p08V_125C: worst slack +2.105, ``capture_reset_synchronizer.second_stage$_DFF_PN0_`` to ``record_packer.line_data[92]$_DFFE_PP0P_``
- path delay, setup at slow_1p08V_125C: worst slack +2.387, ``readout_fifo.storage[12][53]$_DFFE_PP_`` to ``readout_fifo.read_data[53]$_DFFE_PP0P_``
- asynchronous, hold at fast_1p32V_m40C: worst slack +0.594, ``capture_stream_reset_synchronizer.second_stage$_DFF_PN0_`` to ``command_fifo.read_gray[0]$_DFFE_PP0P_``
