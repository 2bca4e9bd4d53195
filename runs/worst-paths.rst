Worst paths of run REL10
========================

Release 2.0 signs off one base layout as two grades. Sign-off times the fast
grade (``capture_engine_fast``) with the capture clock at 6.666 ns (150 MHz)
and the standard grade (``capture_engine-base``) at 8.695 ns (115 MHz), with
the host clock at 10 ns in both. The tables below give the worst path of each
path group in run REL10 (``make -j3 signoff THREADS=4`` on a clean checkout of
commit 3705404), in mode ``func`` with setup at ``slow_1p08V_125C`` and hold
at ``fast_1p32V_m40C``. Slack and delays are in ns. The paths were taken from
the excerpts that ``make worst-paths`` wrote from both sign-off folders, and
the Limit column was filled in from the reports. The excerpt goes to
``worst_paths.rst`` in ``BUILD``, so give each grade its own folder:

::

    make worst-paths SIGNOFF_RUN=build/signoff/capture_engine_fast BUILD=build/worst/fast
    make worst-paths SIGNOFF_RUN=build/signoff/capture_engine-base BUILD=build/worst/base

A cell stage is the delay from the previous pin to the cell's output, so it
includes the wire into the cell. The clock latency runs from the clock edge to
the launching and capturing clock pins, and for a port to its reference pin.

Both grades time the same cells and wires, so every group has the same worst
path at both grades and only the slack moves with the capture period. The
hold reports of the two grades are identical, because hold does not depend on
the period. The second and third paths of each group, which the excerpts also
list, are of the same kind (other bits, other banks or other
synchronizers).

Setup
-----

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 7 7 10 26 20

   * - Group
     - Start
     - End
     - Slack, 150 MHz
     - Slack, 115 MHz
     - Clock latency, launch and capture
     - Largest stages
     - Limit
   * - ``capture_clk``
     - ``stripes[0].bank1.macro``
     - ``stripes[0].bank1.read_data[19]$_DFF_P_``
     - +0.155
     - +2.123
     - 1.288, 2.181
     - | 6.777 cell ``stripes[0].bank1.macro/A_DOUT[19]`` (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 0.142 cell ``stripes[0].bank1._263_/X`` (sg13g2_and2_1)
     - SRAM read. The access time with the late derate is 6.78 ns. The macro
       is clocked 0.89 ns ahead of its read register, and one AND gate,
       setup (0.32 ns) and uncertainty (0.20 ns) take the rest.
   * - ``host_clk``
     - ``readout_ready`` (input port)
     - ``readout_fifo.read_data[57]$_DFFE_PP0P_``
     - +2.256
     - +2.256
     - 1.442, 1.281
     - | 0.376 cell ``readout_fifo._4162_/X`` (sg13g2_buf_1)
       | 0.343 cell ``fanout76717/X`` (sg13g2_buf_2)
       | 0.327 cell ``fanout76583/X`` (sg13g2_buf_4)
     - Port budget. The input delay takes 4.5 ns of the 10 ns period, and
       the port then reaches the 64 read-data registers through its input
       buffer and five levels of fanout buffers, 2.42 ns in all.
   * - crossing (``path delay``)
     - ``readout_fifo.storage[8][9]$_DFFE_PP_``
     - ``readout_fifo.read_data[9]$_DFFE_PP0P_``
     - +1.042
     - +2.062
     - not counted
     - | 0.813 cell ``readout_fifo._4094_/Y`` (sg13g2_nand4_1)
       | 0.411 cell ``readout_fifo.storage[8][9]$_DFFE_PP_/Q`` (sg13g2_sdfrbpq_1)
       | 0.327 cell ``readout_fifo._4095_/Y`` (sg13g2_o21ai_1)
     - The crossing bound, half the capture period (3.33 ns and 4.35 ns),
       against the readout FIFO's read multiplexer, in which a
       ``sg13g2_nand4_1`` drives 44 fF.
   * - reset recovery (``asynchronous``)
     - ``capture_reset_synchronizer.second_stage$_DFF_PN0_``
     - ``stripes[2].bank2.read_pending$_DFF_PN0_`` (recovery check)
     - +1.389
     - +3.357
     - 2.301, 2.239
     - | 0.432 cell ``_3857_/X`` (sg13g2_mux2_2)
       | 0.290 cell ``capture_reset_synchronizer.second_stage$_DFF_PN0_/Q`` (sg13g2_dfrbpq_1)
       | 0.267 cell ``load_slew83504/X`` (sg13g2_buf_16)
     - Wire. The synchronized reset runs through the bypass multiplexer, 6
       buffers of the reset tree and 24 repair buffers to the far bank of
       stripe 2, 4.57 ns from the synchronizer's output.

At 150 MHz the SRAM read is the worst path of the design. At 115 MHz the
crossing is the worst (+2.062 ns, the base's setup figure under Targets and
results), because its bound shrinks by half of each nanosecond taken off the
period while the read loses the whole nanosecond.

Hold
----

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 10 24 24

   * - Group
     - Start
     - End
     - Slack, both grades
     - Clock latency, launch and capture
     - Largest stages
     - Limit
   * - ``capture_clk``
     - ``capture_reset_synchronizer.first_stage$_DFF_PN0_``
     - ``capture_reset_synchronizer.second_stage$_DFF_PN0_``
     - +0.064
     - 0.863, 0.951
     - | 0.103 cell ``capture_reset_synchronizer.first_stage$_DFF_PN0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``capture_reset_synchronizer.second_stage$_DFF_PN0_/D``
     - Clock skew. The two stages have no logic between them, and the
       second is clocked 0.09 ns later.
   * - ``host_clk``
     - ``command_fifo.read_active_synchronizer.first_stage$_DFF_PP0_``
     - ``command_fifo.read_active_synchronizer.data_out$_DFF_PP0_``
     - +0.072
     - 0.568, 0.628
     - | 0.103 cell ``command_fifo.read_active_synchronizer.first_stage$_DFF_PP0_/Q`` (sg13g2_dfrbpq_1)
       | 0.000 net ``command_fifo.read_active_synchronizer.data_out$_DFF_PP0_/D``
     - Clock skew, as above, with the second stage clocked 0.06 ns later.
   * - reset removal (``asynchronous``)
     - ``capture_stream_reset_synchronizer.second_stage$_DFF_PN0_``
     - ``config_stage.staged_address[11]$_DFF_PP0_`` (removal check)
     - +0.604
     - 0.893, 1.061
     - | 0.107 cell ``capture_stream_reset_synchronizer.second_stage$_DFF_PN0_/Q`` (sg13g2_dfrbpq_1)
       | 0.090 cell ``load_slew77276/X`` (sg13g2_buf_1)
       | 0.061 cell ``load_slew80486/X`` (sg13g2_buf_4)
     - None close. The reset reaches the pin through the bypass multiplexer
       and ten buffers, 0.62 ns after the synchronizer's output switches.

Every capture and host hold path within 0.08 ns of zero joins two stages of
a synchronizer.

Next paths at 150 MHz
---------------------

Sign-off's reports hold five paths of each group, all of them SRAM reads in
``capture_clk``. The table gives the worst endpoint of each of the next
families from sign-off's list of endpoint slacks (``sta.tsv`` in the timing
folder), with its path timed again on sign-off's database, parasitics and
constraints of the fast grade.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 8 34

   * - Family
     - Worst path
     - Slack, 150 MHz
     - Slack, 115 MHz
     - Limit
   * - scan inputs in ``func``
     - ``scan_in[5]`` to ``spare_south3_sdfrbpq_1_0/SCD``
     - +0.290
     - +2.258
     - Port budget. The input delay of the capture-domain scan inputs is a
       fixed 4.35 ns rather than a share of the period, and the port buffer
       is a delay cell from hold repair (``input72288``,
       ``sg13g2_dlygate4sd3_1``, 0.91 ns).
   * - configuration read-back
     - ``config_stage.staged_address[2]`` to
       ``patterns[1].comparator.cfg_read_data[2]``
     - +0.312
     - +2.280
     - Logic depth and wire. The shared address decode drives 132 fF
       (0.64 ns), seven buffers carry it across the west region (2.3 ns),
       and a ``sg13g2_a21oi_1`` drives 91 fF into the register (0.97 ns).
   * - sample to pattern match
     - ``sample_input.e0_sample[15]`` to ``patterns[4].comparator.e1_match``
     - +0.629
     - +2.597
     - Wire. The sample bit fans out to the comparators through two
       ``sg13g2_buf_2`` stages into 326 fF and 267 fF (1.6 ns), ahead of
       five gates of compare and a ``sg13g2_buf_1`` into 111 fF (0.64 ns).
   * - read return
     - ``stripes[0].bank1.read_data[62]`` to ``ring_controller.read_data[62]``
     - +0.638
     - +2.606
     - Wire. The return is a chain of six ``sg13g2_or2_1`` gates, one in
       each bank on its way, with up to 215 fF between them.
   * - SRAM enables
     - ``ring_controller.request_valid`` to ``stripes[2].bank3.macro/A_MEN``
     - +0.738
     - +2.706
     - Clock skew. The macro is clocked 1.40 ns before the request register,
       because its clock is advanced for the read, and the request crosses
       to the select of stripe 2 through repair buffers.
   * - counters
     - ``counters[1].counter.count[0]`` to ``counters[1].counter.count[31]``
     - +0.931
     - +2.899
     - Logic depth. The 32-bit increment is 25 gates deep.
   * - ``trigger_out``
     - ``trigger_output.trigger_out`` to ``trigger_out`` (output port)
     - +0.983
     - +2.951
     - Port budget. The output delay takes 4.8 ns of the period, and the
       register, port buffer and hold buffer take 0.78 ns.

The read and the enables share the SRAM clock advance. More advance helps
the read by as much as it costs the enables, so in setup the two would meet
at about +0.45 ns. Hold at the macro pins was not looked at for such a
change.

Checks
------

``scripts/worst_paths.py`` read the fast grade's folder without a change. On
that folder ``make worst-paths-bad`` refused all three broken copies:

::

    worst-paths-bad: missing: worst_paths: FAIL, missing file .../missing/timing/func/fast_1p32V_m40C/hold.rpt
    worst-paths-bad: garbled: worst_paths: FAIL, unparsed report at .../slow_1p08V_125C/setup.rpt:486: unrecognized row: '-0.3483    2.9817   library setup tme'
    worst-paths-bad: short: worst_paths: FAIL, slow_1p08V_125C/setup.rpt holds fewer than 3 setup paths for host_clk (2)
    worst-paths-bad: PASS, every broken copy is refused

The paths of the last table were timed with OpenSTA, and the slack of each
equals the one in sign-off's list. Mode ``shift`` and the typical corner are
not excerpted here.
