Clock trees of release 3.2 (K0 to K20)
======================================

Release 3.1's base layout (run REL14) missed three figures that release 3.0
had met or had listed with a figure: the standard-cell area was 758,049 um2
against release 2.0's 755,413 um2, the fast grade's setup slack at 150 MHz
was +0.048 ns against release 3.0's +0.090 ns, and the capture clock's mean
register arrival was +0.167 and +0.069 ns against release 2.0's, where
release 3.0 had +0.145 and +0.056 ns. The RTL of release 3.1 stays. These
runs looked for the causes in the clock tree stage and changed it.

Each run K1 to K19 was made from a tree of commit 47ba647 with
``flow/cts.tcl`` and ``flow/settings.tcl`` changed as its row says, in a
build folder of its own that started from the working build's reset-tree
database, which equals REL14's. The stages ``cts``, ``grt`` and ``route`` ran
with four threads. Figures are the flow's own: standard-cell area of
``route.def`` by ``scripts/cell_table.py``, mean register arrival of each
clock after the routing stage's trim on its extracted wires (``route.log``),
and the worst ``capture_clk`` setup and hold slack in ``route_timing.txt``,
with the base's capture period of 6.666 ns. K20 is commit 790e588 built by
``make finish``.

Causes
------

K0, release 3.1's flow, rebuilt REL14's routed base byte for byte. Three
things were found in it.

- No SRAM branch hung on a tap above its own read registers. The search for
  such taps walked up from the read registers through the tree's buffers and
  stopped at the first cell that was not one, which since release 2.1 is the
  clock gate of the read registers, so it listed only the nets below the
  gates. Each branch then shared its clock path with its read registers only
  down to a high level of the tree (``clkbuf_2_0_0`` for the worst path in
  REL14's fast sign-off, with 0.052 ns of pessimism removed), and the derate
  charged the rest of both paths.
- The read advance of the worst bank, 1.16 ns in the tree stage's estimate,
  came to 0.78 ns in sign-off, with the derate and the routed wires. The
  estimate reads placement wires, and the branch's long wire from the tap to
  the channel is routed round the field.
- The tree builder drove every gated leaf through a ``sg13g2_buf_16``: 636 of
  the capture and host trees' leaves, 28,800 um2, each driving only its clock
  gate's eight registers, with its input (17 fF) on the gate's weak output.
  The capture tree was 17 levels deep at a slew aim of 92.5 ps at the
  registers, taken from the libraries.

Runs
----

==========  ============================================  =========  ===============  ===============  ========  ======  =========
Run         Change to K0                                  Area       Capture mean     Host mean        Setup     Hold    Hold bufs
                                                          (um2)      slow, fast (ns)  slow, fast (ns)  150 MHz
==========  ============================================  =========  ===============  ===============  ========  ======  =========
K0          none (REL14's base)                           758,049    2.551, 1.065     1.358, 0.577     +0.024    +0.059  364
K1          taps found through the clock gates            756,759    2.539, 1.060     1.359, 0.576     +0.065    +0.060  320
K2          K1, advance 1.3 ns                            757,062    2.549, 1.064     1.358, 0.576     +0.154    +0.060  400
K3          K1, slew aim 110 ps                           751,528    2.404, 1.013     1.506, 0.635     +0.056    +0.068  315
K4          K2, slew aim 110 ps                           751,842    2.402, 1.014     1.496, 0.628     +0.162    +0.056  292
K5          K1, slew aim 120 ps                           752,437    2.365, 0.987     1.414, 0.605     -0.178    +0.065  289
K6          K1, slew aim 130 ps                           748,656    2.111, 0.918     1.366, 0.599     -0.227    +0.038  263
K7          K1, slew aim 150 ps                           754,139    2.089, 0.908     1.341, 0.577     -0.067    +0.046  391
K8          K2, slew aim 100 ps                           754,696    2.403, 1.010     1.346, 0.566     -0.026    +0.067  337
K9          K2, slew aim 105 ps                           755,322    2.393, 1.009     1.342, 0.570     +0.012    +0.039  374
K10         K2, slew aim 115 ps                           753,709    2.448, 1.025     1.559, 0.653     +0.183    +0.053  378
K11         K2, clock path transition 100 ps, capture     763,942    2.849, 1.209     1.817, 0.802     +0.263    +0.065  474
K12         K2, clock path transition 110 ps, capture     767,259    2.788, 1.200     1.759, 0.763     +0.210    +0.023  771
K13         K2, clock path transition 120 ps, capture     762,093    2.524, 1.078     1.653, 0.716     +0.207    +0.058  428
K15         K2, sink cluster buffer ``sg13g2_buf_8``      757,655    2.546, 1.094     1.389, 0.603     +0.104    +0.064  417
K16         K2, sink cluster buffer ``sg13g2_buf_4``      760,718    2.428, 1.008     1.387, 0.601     +0.168    +0.064  523
K17         K2, gated leaves ``sg13g2_buf_8``             742,520    2.519, 1.049     1.424, 0.604     +0.127    +0.060  341
K18         K2, gated leaves ``sg13g2_buf_4``             737,332    2.532, 1.056     1.343, 0.567     +0.138    +0.065  261
K19         K2, every leaf ``sg13g2_buf_16`` made buf_8   742,119    2.525, 1.051     1.427, 0.605     +0.127    +0.066  328
K20         K17, spare tie nets on Metal2 and Metal3      742,668    2.519, 1.049     1.424, 0.604     +0.133    +0.063  336
==========  ============================================  =========  ===============  ===============  ========  ======  =========

Release 2.0's mean register arrivals, the reference, are 2.393 and 0.999 ns
for ``capture_clk`` and 1.385 and 0.598 ns for ``host_clk``. The routing
stage's arrivals lie 0.005 to 0.010 ns below those of ``make clock-regions``
on the finished layout.

- K1: with the taps found through the gates, all six branches hung on a tap
  above their read registers, and the fast grade's worst read gained 41 ps.
- K2: with a 1.3 ns advance the worst read at 150 MHz, now of stripe 2's
  bank 2, had +0.154 ns, and the writes into the macros kept +0.685 ns or
  more. Area and capture arrival stayed over their bounds.
- K3 to K10: the tree builder's slew aim (``-max_slew``), which sets how often
  it repeats, was raised from the libraries' 92.5 ps to take the capture tree
  from 17 levels to 13 to 15, and with it area and arrival. The aim holds for
  both trees. The host tree, nine levels at every aim, moved from -0.04 to
  +0.17 ns against its reference from one aim to the next, and every shorter
  capture tree moved the SRAM branches' target up towards the root, where
  few taps lie within reach: at 120 and 130 ps a pair of stripe 1 and one of
  stripe 2 came out 0.38 and 0.45 ns later than their target, and at 100 and
  105 ps stripe 1's banks 2 and 3 came out 0.24 and 0.13 ns late, and their
  reads set the worst paths. Only K4 and K10 reached +0.090 ns at 150 MHz,
  and both had the host tree 0.11 to 0.17 ns late. No aim was taken.
- K11 to K13: a clock path transition limit on ``capture_clk`` alone made the
  tree builder aim tighter than the limit (84.7 ps at 110 ps), with capture
  trees up to 23 levels deep and host trees of 13 to 15 levels.
- K14, not in the table: each tree built on its own (``-clk_nets``, host
  then capture and capture then host) left the nets behind the clock gates
  without buffers, with 0.53 and 0.85 ns of slew at the registers, so the
  runs were stopped.
- K15, K16: a smaller sink cluster buffer left the capture arrival late
  (K15) or took more area than K2, with 523 hold buffers (K16).
- K17 to K19: putting a smaller buffer behind each clock gate once the trees
  stand took 13,800 um2 (``sg13g2_buf_8``) or 19,600 um2 (``sg13g2_buf_4``)
  off the clock trees and 0.03 ns (buf_8) or 0.017 ns (buf_4) off the
  capture arrival, with the gate driving the smaller input of the buffer.
  ``sg13g2_buf_8`` gave the earlier capture arrival, and both kept the host
  tree within its 50 ps. K19 also resized the nine other leaves that drove
  only registers, and was no better.

K17 was taken. Its polarity change then found no mapping: the router had
taken the tie net of the ring controller's spare island up to Metal4, so the
spare map left that island's multiplexers and AND-OR gates out, took
multiplexers from the south band and the comparators' island, and ran out of
buffers within the 100 um reach of a spare flop in the ring controller's
island (``spare-map: FAIL, no island with a free buffer lies within 800 um on
the way from (720, 411) to _49_/S``). K20 keeps the 124 spare tie nets on
Metal2 and Metal3 in global routing, as the trigger register's output already
was. It frees 384 spares against K17's 365, and the polarity change maps onto
44 spares with 10 repeaters.

Result
------

K20, commit 790e588, finished and timed by the flow:

=============================================  ===============  ===============
Figure                                         Release 3.1      K20
=============================================  ===============  ===============
standard-cell area with spares                 758,049 um2      742,668 um2
clock tree, hold and repair buffers            104,540 um2      86,681 um2
capture mean arrival, slow and fast            2.560, 1.068 ns  2.525, 1.050 ns
host mean arrival, slow and fast               1.366, 0.580 ns  1.432, 0.607 ns
setup at 150 MHz, capture, slow corner         +0.023 ns        +0.137 ns
worst SRAM read at 150 MHz                     +0.023 ns        +0.137 ns
worst write into a macro at 150 MHz            +0.498 ns        +0.786 ns
worst hold into a macro, fast corner           +0.147 ns        +0.192 ns
=============================================  ===============  ===============

The arrivals are those of ``make clock-regions``, and the timing is the
flow's ``final_timing.txt`` and, for the macro paths, the same timer on the
finished layout with the flow's extraction. The derivative keeps its release
3.1 trees, routing and files: its level sets the tap search up to the gates,
keeps the tree builder's gated leaves and leaves its tie nets to the router,
and ``make deep-finish`` on commit 790e588 rebuilt its ``place.def``,
``cts.def``, ``route.def``, ``final.def`` and ``final.v`` byte for byte.
