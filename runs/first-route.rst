First routed layouts
====================

The first layout taken through the clock tree, global and detailed routing
(tree of commit bcd5580, with the routing stages then in the working tree)
routed cleanly but missed setup on ``capture_clk``:

::

    layer        capacity        usage    use %   overflow   gcells
    Metal2        1353236       740896     54.7          0        0
    Metal3        1541566       918150     59.6          0        0
    Metal4        1562142       905143     57.9          0        0
    Metal5        1541566       836391     54.3          0        0
    SRAM signal pins: 4176 connected, 4176 reached by their nets
    Detailed routing violations: 0
    clock         setup WNS  setup TNS   hold WNS   hold TNS
    capture_clk      -2.438    -15.578      0.133        0.0

Two causes stood in the worst paths:

- The read register of bank 2 of stripe 1 was placed in channel A, because
  both channels of a stripe formed one fence. Its data left the macro's pins
  in channel B and crossed the field on a 0.5 pF wire, which a ``buf_1`` drove
  with a slew of 3.3 ns (``stripes[1].bank2.read_data[17]``, -2.438 ns).
- The capture reset reached the 768 read registers in the channels through a
  chain of about 30 repair buffers and missed recovery by 1.73 ns
  (``stripes[2].bank1.read_data[35]``).

Each channel is now a fence of its own, holding the logic of the two banks
whose pins face it, and the read registers lost their reset: they load zero
at every edge without a read, so they are cleared while the reset is held
(commit 1577f27).

====================  ================  ================
Figure                Before            After
====================  ================  ================
setup WNS capture     -2.438 ns         +0.141 ns
setup TNS capture     -15.578 ns        0.0
setup WNS host        +1.671 ns         +1.369 ns
hold WNS capture      +0.133 ns         +0.145 ns
hold WNS host         +0.071 ns         +0.126 ns
overflow              0                 0
routing violations    0                 0
====================  ================  ================

Both are the flow's own reports at the slow corner for setup and both
corners for hold, from extracted wires. The whole sign-off run is recorded
separately.
