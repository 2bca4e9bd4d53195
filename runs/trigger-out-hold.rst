Delay cell on trigger_out
=========================

In the routed base of release 1.1 (run REL5, commit a77d449) the port
``trigger_out`` is driven through ``output76899``, the port buffer that
placement put in front of it, which hold repair had turned into an
``sg13g2_dlygate4sd3_1``: 0.777 ns at the slow corner. At 150 MHz the port has
1.67 ns from the mean clock arrival to the pin, so the cell would take nearly
half of it.

Cause
-----

The E4 register is held at the mean register latency by the clock tree
stage, but the port budgets count from a reference register that sign-off's
``at_mean_arrival`` picks, one register for all corners. At the fast corner
that register is clocked later than the E4 register. The hold path of REL5's
finished layout, timed at the fast corner with its routed wires, shows it::

    0.95 ^ trigger_output.trigger_out$_DFF_PP0_/CLK
    0.16  1.12 ^ .../Q
    0.27  1.39 ^ output76899/X (sg13g2_dlygate4sd3_1)
    1.12 ^ stripes[2].bank2.read_data[0]$_DFF_P_/CLK   (reference)
    0.27 slack (MET)

With ``sg13g2_buf_4`` back in place of the delay cell the same path has
+0.06 ns, so sign-off needs no delay there. Hold repair at global routing
works with a margin of 0.11 ns for output ports (plan, Hold margins), and
the estimate before repair came to about +0.08 ns, inside the margin. Repair
then resized the port buffer to the slowest delay cell, which is
``sg13g2_dlygate4sd3_1``, and did not count it among its hold buffers.

Fix
---

- Output ports are repaired with buffers alone: the delay cells are barred
  while the output class is repaired (commit 5fdf80f).
- The clock tree stage now judges each leaf of port registers at both
  corners, so a leaf that sits at the mean at the slow corner but off it at
  the fast one is moved too.

Result
------

On the 2.0 base (the layout of commit 5ac0cd4, timed with sign-off's
parasitics) ``trigger_out`` is driven by ``output72357`` and one hold buffer,
``hold85614``, both ``sg13g2_buf_1``:

===========================  =================  =================
Figure                       REL5 (1.1)         2.0 base
===========================  =================  =================
cells after the E4 register  dlygate4sd3_1      buf_1, buf_1
their delay, slow corner     0.777 ns           0.31 ns
their delay, fast corner     0.27 ns            0.10 ns
hold slack, fast corner      +0.27 ns           +0.08 ns
setup slack at 150 MHz       not timed          +0.72 ns
===========================  =================  =================

The hold buffer still goes in because the estimate at global routing lies
inside the output margin. A margin that the estimate error of this one port
called for would leave it out, but the margin serves every output port, and
the hold-class record (runs/hold-classes.rst) gives its reason.
