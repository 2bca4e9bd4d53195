Trial at 150 MHz
================

Run T1 is the flow of release 1.1 (commit a77d449) on its frozen RTL, with
the capture period of the ``func`` constraints set to 6.666 ns and nothing
else changed: synthesis, floorplan, grid, placement with scan, spare islands
and clock gates, and the clock trees with their setup repair, all at 6.666
ns, with the 5% derates and the 0.200 ns setup uncertainty of the fast
grade. It was made from commit 44c26c0 with ``BUILD=build/trial make cts``
and read with ``make setup-by-unit`` (placement estimates, slow corner).

T1
--

At the clock tree stage 423 endpoints were below zero, capture WNS -1.025
ns and TNS -59.8 ns, with hold at -0.221 ns before its repair at global
routing. By unit of the endpoint:

::

    unit                     endpoints   worst ns   total ns
    patterns                        78     -1.025    -32.314
    stripes                        280     -0.790    -16.785
    counters                        49     -0.684     -8.370
    record_builder                   5     -0.288     -0.924
    trigger_sequencer                5     -0.278     -0.971
    ranges                           5     -0.135     -0.374
    ring_controller                  1     -0.086     -0.086

By path family, with the worst path of each:

::

    family                                            endpoints  worst ns  worst path
    command_decoder -> patterns (setup)                      77    -1.025  command_decoder.command[24] -> patterns[3].comparator.g_word[6].u_gate.gate/GATE
    capture_reset_synchronizer -> stripes (recovery)          1    -0.790  capture_reset_synchronizer.second_stage -> stripes[2].bank0.read_pending/RESET_B
    ring_controller -> stripes (setup)                        4    -0.757  ring_controller.request_line[10] -> stripes[2].bank0.macro/A_WEN
    counters -> counters (setup)                              4    -0.684  counters[0].counter.count[7] -> counters[0].counter.reached/D
    sample_input -> patterns (setup)                          1    -0.354  sample_input.e0_sample[63] -> patterns[2].comparator.e1_match/D
    patterns -> counters (setup)                             45    -0.343  patterns[3].comparator.e1_match -> counters[2].counter.count[13]/D
    ring_controller -> record_builder (setup)                 5    -0.288  ring_controller.arm -> record_builder.delta_count[20]/D
    command_decoder -> trigger_sequencer (setup)              5    -0.278  command_decoder.command[21] -> trigger_sequencer.g_level[7].g_condition[0].u_control_gate.gate/GATE
    command_decoder -> ranges (setup)                         4    -0.135  command_decoder.command[24] -> ranges[1].comparator.cfg_read_data[7]/D
    stripes -> stripes (setup)                              275    -0.107  stripes[0].bank1.macro/A_DOUT[55] -> stripes[0].bank1.read_data[55]/D
    sample_input -> ranges (setup)                            1    -0.095  sample_input.e0_sample[20] -> ranges[0].comparator.e1_match/D
    memory_test -> ring_controller (setup)                    1    -0.086  memory_test.phase[0] -> ring_controller.request_data[21]/D

What limits each family:

- Configuration bus. The command register in the east strip drives the
  clock-gate enables and read-back registers of every unit in the west
  region in one cycle, about 2.5 mm, through small gates.
- Reset recovery. Repair strings the synchronized capture reset through 944
  buffers and inverters, with up to 40 in a row to the far banks: 9.7 ns
  from the clock edge to ``stripes[2].bank0.read_pending``.
- SRAM writes. ``stripes[2].select`` was placed away from its channel, since
  its fence pattern matched no cell (a fault of release 1.1), and one of its
  gates drove the chip select at a slew of 1.62 ns. With the macros clocked
  0.86 to 1.05 ns early, the write paths had less than the period left.
- Counter reached flags. The flag compares ``count + 1`` with the limit
  through the increment's carry chain, 25 gates deep (3.45 to 9.65 ns).
- SRAM reads. The access time with the late derate is 6.78 ns, and the
  macros' branches shared only the top two levels of the tree with their
  read registers, so the derate charged 1.4 ns of their clock on one side
  and 2.0 ns on the other.
- Trigger path and sequencer: ``patterns -> counters`` is the sequencer's
  condition and counter action, one cycle as planned, and missed by 0.343
  ns. The sequencer's own loop (level to level) met.

T2: the flow's fixes on the same RTL
------------------------------------

Run T2 is the same RTL with the flow changes of commits 30aa2ad and
20335c3: the stripe select fence that matches, the reset tree
stage, spare flops held at their size, SRAM branches hung on a tap above
their own read registers with 1.2 ns of advance. It went through routing
(``BUILD=build/t2 make finish``).

======================================  =============  ===============
Figure (slow corner)                    T1             T2
======================================  =============  ===============
capture WNS at the tree, estimated      -1.025 ns      +0.102 ns
capture TNS at the tree                 -59.825 ns     0.0
endpoints below zero at the tree        423            0
capture WNS routed, extracted           not routed     +0.082 ns
hold WNS routed, both corners           not routed     +0.073 ns
reset arrival, ideal clocks             up to 9.7 ns   1.75 to 3.69 ns
capture mean latency, estimated         2.788 ns       2.806 ns
capture skew, estimated                 0.169 ns       0.176 ns
======================================  =============  ===============

The flow alone therefore closes every family of T1 on the frozen RTL,
including the counters and the sequencer's counter action. The RTL changes
of release 2.0 answer the configuration bus as the plan asks, and the
counters' reached flags, whose 25-gate chain T1 showed. No other unit was
changed.

T3: clock trunks by region
--------------------------

Run T3 laid a trunk of ``sg13g2_buf_16`` from the clock port to each of nine
regions (the west and east fences, the six channels and the south band) and
had the tree builder build a tree below each trunk and on every gated net,
then delayed the earlier regions at their trunk's end to the latest. At a
spacing of 400 um the trunks alone took 1.6 ns to the west, and at 800 um
the regions' means came to 2.7 to 3.1 ns. The tree builder does not balance
the gated nets, when it is given them by name, against the rest of their
region: the skew rose to 0.99 ns against 0.18 ns, setup at the tree fell to
-0.79 ns and hold to -0.55 ns. The trunks were taken out again in
commit 20335c3, and the single tree stays. The paths that cross the die share only
the top levels of the tree, as in release 1.1.

Not checked
-----------

The trial records come from the flow's own timing with placement estimates
and, for T2's routed figures, the flow's extraction. Sign-off did not run on
T1, T2 or T3.
