Unknown scan_out after reset
============================

The four-state reset check ran the synthesized and the placed netlists from an
all-X start. The synthesized netlist passed, with no unknown control output
in 926 samples. The placed netlist failed with exit 2, because ``scan_out[7]``
stayed unknown after both resets.

The stitch drove each ``scan_out`` port straight from the last flop of its
chain. Chain 7 ended on a word of the command FIFO, which has no reset, so the
port followed an unknown value in functional mode, where the interface
description says ``scan_out`` is low. ``scan_out[5]`` also carried
``trigger_out``, which then toggled during shift.

The stitch now ends every chain on an ``and2`` gate enabled by ``test_mode``.
The scan tracer and the floorplan check follow the chain through that gate.

=================  ================  ================
Check              Before            After
=================  ================  ================
reset, synth.v     PASS              PASS
reset, place.v     FAIL              PASS
scan shift         PASS (8 chains)   PASS (8 chains)
=================  ================  ================
