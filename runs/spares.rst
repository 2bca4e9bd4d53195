Spare cells in the base layout
==============================

Release 1.1 adds 23 islands of spare cells to the base layout after global
placement (plan, Spare cells). This record compares the base of release 1.0
with the base that carries the spares, stage by stage, from the same
synthesized netlist.

Runs
----

R10 is ``make finish`` on a clean checkout of commit fbfb579 (release 1.0),
run again on this machine. It gave the same layout as run REL3: 33,777
routed cells in 673,950 um2, so release 1.0 still builds from its own
commit. S1 is the flow of commit 6c07651, the first commit with spares, from
the same synthesized netlist. Slack is in ns at the slow corner for
``capture_clk``, hold is the worse of both corners, and sign-off figures come
from ``signoff run`` on the finished layout (REL3 for release 1.0).

===============================  ===========  ===============
Figure                           R10 (REL3)   S1
===============================  ===========  ===============
Placement, setup                 +1.088       +1.086
Clock tree, setup                +1.342       +1.465
Clock tree, hold before repair   -0.113       -0.125
Global route, setup              +1.329       +1.369
Global route, hold               +0.077       +0.070
Detailed route, setup            +1.302       +1.426
Sign-off, setup                  +1.153       +0.980
Sign-off, hold                   +0.070       +0.072
Hold buffers (cell table)        219          124
Cells placed, spares apart       32,010       32,031
Cells routed, spares apart       33,777       33,639
Spare cells                      -            572 (9,642 um2)
Standard-cell area, routed       673,950      682,296
===============================  ===========  ===============

Routing resources after detailed routing, in use per cent of the tracks over
all gcells, with no overflow on any layer in either run and no detailed
routing violation:

=======  ======  ======
Layer    R10     S1
=======  ======  ======
Metal2   52.8    52.8
Metal3   55.0    55.0
Metal4   54.8    54.8
Metal5   37.2    37.4
=======  ======  ======

Findings
--------

The spares cost no routing resource worth noting and no setup slack at
routing. Hold repair took 99 buffers against 199, most of the difference in
scan paths (80 against 180), because the new flops changed the scan order
around the islands and with it the scan nets that needed delay.

The sign-off setup slack fell from +1.153 to +0.980 ns. Its worst path is a
configuration write from ``command_decoder.command[24]`` in the east strip to
the clock gates of pattern comparator 0 in the west region, whose gates are
clocked 0.67 ns before the command register, through a ``sg13g2_nand3_1``
stage of 1.469 ns. It is the same kind of path that limits release 1.0
(runs/worst-paths.rst) and keeps 0.98 ns in hand.

The first routed base with spares failed sign-off's ``equiv``, ``rtl`` and
``gatesim`` checks on ``counters[2].counter.limit_high[15:12]``::

    fail registers: 4 of 6341 registers' next states differ from the synthesised netlist: counters[2].counter.limit_high[12], ...
    fail final/test=registers: ... readout word 489 expected 222890000000ffff seen 2228900000000fff

The clock tree stage had hung the leaf buffer of those four flops, which
also clocks a port register, on a tap of the ungated tree to bring it nearer
the mean latency, so the flops lost their clock gate and loaded every cycle.
The stage searched the taps of the whole ungated tree for every leaf; release
1.0 passed only because no gated leaf happened to be off the mean. Commit
2d14eb5 keeps a leaf within its own branch, below the port or the clock gate
above it, and S1 then passed every check. The project's own equivalence job
of the derated revision passed on that faulty base. Release 2.0 traced why:
the derated stage's functional patch put the flops back on their gated clock,
and the base job read the placed netlist, which has no clock tree
(runs/eco-equiv-gate.rst).

Sign-off of S1 ended with::

    SIGNOFF PASS capture_engine-base: 31 passed; not applicable: frozen, levels, faults

Not checked here: the kit's extra DRC rules and metal density, as in every
whole run of this block.
