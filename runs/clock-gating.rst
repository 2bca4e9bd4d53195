Clock trees with the gated registers
====================================

Release 2.1 gates the clocks of the registers that hold their value (plan,
Clock gating). The first layout of the gated RTL met timing, but both clock
trees came out later than release 2.0's, which the chip balances against. This
record gives the runs that found a tree within 50 ps of release 2.0's mean
register arrival at both corners. Every run built the whole layout from the
gated RTL of commit 8255a5c, and ``make clock-regions`` measured its routed
tree with extracted wires. Runs C1 to C12 used 5 to 8 threads and T1 and T2
used 4, as the release runs do.

Cause
-----

The tree builder puts a buffer below every clock gate, and below a gate of 32
or more registers two or three levels. A gated branch is then the path to the
gate, the gate itself and those levels, and the builder lengthens every other
branch to match the longest. Release 2.0's gates sat in the west region near
the clock port and drove 16 registers at most. The new gates sit beside their
registers across the whole die: the SRAM read registers in the channels, the
readout FIFO and the write staging in the east strip. A timing read of run C2
at the clock tree stage put the SRAM read gates' registers 0.55 to 0.6 ns
behind their gates, which arrive at 2.1 ns, and these branches set the
latency.

Runs
----

Means are at the slow and fast corner in ns, registers only, against release
2.0's 2.393 and 0.999 (capture) and 1.385 and 0.598 (host), read by the same
script from run REL10's layout.

===  ===================================================  ===========  ===========  ======  ===============
Run  Change                                               Capture      Host         Skew    Outcome
===  ===================================================  ===========  ===========  ======  ===============
C1   gates as synthesized                                 2.90  1.20   1.60  0.67           too late
C2   copies of 32 registers at the middle of their group  2.54  1.07   1.53  0.66   0.22    too late, 32.8 mW
C3   copies of 16 at the middle                           not routed                        see below
C4   copies of 8 at the middle                            not routed                        see below
C5   the builder's own gate copies                        2.90  1.20   1.60  0.67           -0.54 ns setup
C6   copies of 16 within 150 um, on a register            3.16  1.29   1.51  0.66           too late
C7   copies of 32 within 150 um, on a register            2.97  1.24   1.51  0.65           too late
C8   copies of 32, on a register                          2.87  1.20   1.59  0.66           too late
C9   C8 with a non-default rule on every level            2.85  1.19   1.58  0.66           no change
C10  C8 without a fixed buffer spacing                    2.54  1.08   1.31  0.57           capture late
C11  copies of 8, on a register, no fixed spacing         2.31  0.96   1.30  0.56   0.26    both early
C12  copies of 16, on a register, no fixed spacing        2.33  0.99   1.43  0.61   0.44    skew over 0.33
T1   C11 with a trim cell at each clock port              2.406 1.007  1.387 0.597  0.26    488 hold buffers
T2   T1, routed rounds repair hold only where it fails    2.406 1.007  1.387 0.597  0.26    366 hold buffers
T3   copies take scan_en from their registers' branch     2.389 1.002  1.399 0.603  0.24    see below
T4   tree buffers without loads removed                   2.415 1.004  1.390 0.597  0.24    see below
T5   the gate itself takes scan_en as its copies do       2.391 0.999  1.399 0.602  0.26    390 hold buffers
T6   routed rounds repair setup to a 0.1 ns margin        2.391 0.999  1.399 0.602  0.26    flow +0.073 ns
T7   trim cell put in by the tree stage, hold on it       2.396 0.999  1.406 0.605  0.25    400 hold buffers
T8   trigger register's output kept on Metal1 to Metal3   2.400 1.002  1.406 0.605  0.24    island 62.9 um
T10  spare islands of three rows where two pass 56 um     2.630 1.097  1.413 0.609  0.22    capture late
T11  T10, the routing stage takes the trim cell out       2.538 1.055  1.413 0.609  0.22    capture late
===  ===================================================  ===========  ===========  ======  ===============

C3 and C4 placed each copy at the middle of its registers. Where that fell on
a macro the legalizer moved the copy far away: in C3 one copy of the write
staging's gate clocked its registers 3.8 ns late, repair strung buffers on the
SRAM write data (-7.1 ns) and the router left 285 shorts; in C4 the router
still had 2,849 violations after seven passes and was stopped. From C6 on, a
copy goes on the register nearest the middle of its group, which always lies
in a row.

The non-default rule of C9 and the gate copies that the tree builder makes
itself (C5) did not move the tree. Without the fixed buffer spacing of 400 um
the host tree lost 0.2 ns (C10). Copies of one leaf cluster each (C11) make a
gated branch a leaf with the gate ahead of its buffer, and both trees then
came out 35 to 85 ps early, with the skew of release 2.0 or less.

Trim
----

An early tree can be delayed at its root, and the routed wires are the only
reading that holds: the estimates after placement and after global routing
put C11 80 ps later and 20 ps later than release 2.0, where the extracted tree
was 85 ps earlier. The routing stage therefore measures both means on the
extracted wires, tries each trim (a smaller root buffer, or a buffer between
the port and the root) as a trial, and keeps the one that brings the worse
corner nearest to release 2.0's. In T1:

::

    route: capture_clk trim port sg13g2_buf_16 moves the means by +0.095 and +0.042 ns, 0.005 ns from release 2.0's at worst
    route: capture_clk mean arrival 2.303 and 0.961 ns against 2.393 and 0.999 ns, trimmed by port sg13g2_buf_16
    route: host_clk mean arrival 1.297 and 0.560 ns against 1.385 and 0.598 ns, trimmed by port sg13g2_buf_8
    route: capture_clk mean arrival 2.398 and 1.004 ns after the trim
    route: host_clk mean arrival 1.381 and 0.595 ns after the trim

The routed repair round that a 16 ps setup miss started then repaired hold at
the classes' margins on the extracted wires and added 122 hold buffers, 111
of them on scan paths that met hold. T2 repairs hold in those rounds only
where it fails, as release 2.0's layout never needed such a round, and ends
with 366 hold buffers against 339. The 27 more come from global routing's
repair by class: scan paths took 255 against 209 in release 2.0, inputs 70
against 43 and crossings 30 against 24, while the SRAM inputs took none
against 53. Which scan paths need the 46 more was not traced. The layout holds
650 clock gate cells: 213 in the netlist, and 437 copies that split 153 of
them.

Sign-off's electrical check on T2 failed on 21 pins of the ``scan_en``
nets, worst 2.997 ns against 2.507 ns at the slow corner: every copy had
taken the test enable net of its gate, which now ran across the die, and the
flow's repair does not see the slew of a net that the constraints hold
constant. From T3 each copy takes the ``scan_en`` branch of its own
registers, and from T5 the gate itself does too (T4 still failed on 9 pins,
the gates' own test enables). T4 also removed a tree buffer that drove
nothing after the port leaves were moved, which the polarity revision's
spare mapping took for logic on a clock net.

The setup margin at 150 MHz moved between +0.007 and +0.080 ns in the flow's
reading over T1 to T5, always on a counter's increment path, whose launch
leaf arrives 0.25 ns after its capture leaf. Sign-off read T2 at +0.093 ns
and T5 at +0.071 ns (``--only slack,electrical,clocks,power``), and gave
33.8 to 34.2 mW at 150 MHz. T6 has the routed rounds repair setup to 0.1 ns,
which reached +0.073 ns in the first round and nothing more in two further
rounds.

The trim cell of T1 to T6 went in after hold repair, and output hold repair
at global routing had put a buffer on ``trigger_out`` for a tree that was
still 0.09 ns early. From T7 the tree stage puts a ``sg13g2_buf_16`` between
each port and its root at once, since every tree of T1 to T6 came out early,
and the routing stage only corrects it. T8 kept the trigger register's
output net on Metal1 to Metal3 for the polarity change (runs/revisions-2.1.rst),
and its trees were within 21 ps of release 2.0's at both corners.

T8 failed the floorplan check: legalizing spread the east decoder's spare
island over 62.9 um against 60 um. T10 lays an island out in three rows where
its padded rows would pass 56 um, which passed the check, but the new spare
flops' places moved the capture tree 0.14 ns later than T8's before any trim
(and the trim cell of the tree stage made it 0.23 ns). A trial of the east
islands alone (E13) gave a capture tree 0.33 ns earlier than T10's and a host
tree 0.10 ns later. The tree builder's mean moves by up to 0.3 ns with small
changes of placement, in both directions, while a trim can only add delay or
take the tree stage's cell out again. T11 takes the cell out where a clock
comes out late, which brought the capture tree to 2.538 and 1.055 ns, 0.145
and 0.056 ns later than release 2.0's, and left the host tree within 28 ps.

Result
------

The base layout of release 2.1 is that of T11. Its host tree meets the bound
of 50 ps at both corners. Its capture tree does not, after three approaches
(gate copies and buffer spacing, a trim after routing, a trim at the tree
stage that routing may take out), so release 2.1 gives its capture clock
arrivals as a change at the ports: in the Liberty views, in the integration
notes (Release 2.1 at the chip) and in the README. What limits it is the tree
builder, whose mean moves by more than the 50 ps window between placements
that differ only in a few spare cells, with nothing in the flow that can
shorten a routed tree.

Not tried
---------

A gate cell with more drive than ``sg13g2_slgcp_1`` (the kit has none), and
trunks per region, which run T3 of release 2.0 found unbalanced with gates
(runs/trial-150.rst).
