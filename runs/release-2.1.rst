Release 2.1 against release 2.0
===============================

Release 2.1 gates the clocks of the registers that hold their value. The
figures of release 2.1 come from run REL11, ``make -j3 signoff THREADS=4`` on
a clean checkout of commit e681373, and those of release 2.0 from run REL10 on
commit 3705404. The release run of 2.1, REL12 on commit 04c865a, rebuilt
REL11's layouts file for file and gave the same power breakdowns and
recorded figures (runs/signoff-rel12.rst). Power is sign-off's workload power at the typical corner,
broken down by ``make power-report``; clock arrivals are sign-off's mean
register arrival and ``make clock-regions`` by region.

Power by group
--------------

Figures in mW.

==================================  ========  ========  ========  ========
Group                               2.0, 150  2.1, 150  2.0, 115  2.1, 115
==================================  ========  ========  ========  ========
Registers                           30.03     15.46     23.53     12.27
Clock tree buffers                  16.90     11.00     13.24     8.65
Logic, repair and hold buffers      3.40      3.27      3.06      2.94
Clock gates                         0.38      1.69      0.29      1.35
SRAM macros                         1.03      1.03      1.01      1.01
Spare cells                         0.45      0.45      0.35      0.35
Fill, decap, antenna and tie cells  0.11      0.11      0.11      0.11
----------------------------------  --------  --------  --------  --------
Total                               52.30     33.01     41.59     26.69
Goal                                40.0      40.0      32.0      32.0
==================================  ========  ========  ========  ========

The derated revision draws 26.74 mW and the polarity revision 26.70 mW at
115 MHz. Registers lost half their power and the tree buffers a third. The
gates rose from 169 to 650 cells (213 in the netlist, 437 copies) and draw
1.3 mW more at 150 MHz. 1,933 registers are still clocked on every edge,
against 4,833, and 1,368 of them hold their value (8.75 mW at 150 MHz): the
counters, the command and reply registers, the packer's staging and the
configuration write data of the units, each under 0.25 mW a register group.

Power by unit
-------------

Units at 150 MHz whose power moved by more than 0.1 mW, in mW (the clock tree,
repair buffers and spares count as top):

=================  =====  =====
Unit               2.0    2.1
=================  =====  =====
top                19.31  13.45
readout_fifo       6.75   2.22
record_packer      4.87   2.57
ring_controller    2.91   1.64
stripes[0 to 2]    6.65   2.30
command_fifo       1.53   0.30
=================  =====  =====

Clock trees
-----------

========================================  ===========  ===========
Figure                                    2.0 (REL10)  2.1 (REL11)
========================================  ===========  ===========
capture mean arrival, slow, sign-off      2.374 ns     2.515 ns
capture mean arrival, fast, sign-off      0.994 ns     1.049 ns
host mean arrival, slow, sign-off         1.374 ns     1.396 ns
host mean arrival, fast, sign-off         0.595 ns     0.604 ns
capture skew, slow, sign-off              0.320 ns     0.218 ns
port registers off the mean               0.158 ns     0.110 ns
========================================  ===========  ===========

By region, from ``make clock-regions`` (min, mean and max in ns):

=========  ============  =================  =================  =================  =================
Clock      Region        2.0 slow           2.1 slow           2.0 fast           2.1 fast
=========  ============  =================  =================  =================  =================
capture    west          2.288 2.397 2.523  2.410 2.550 2.629  0.968 1.002 1.054  1.005 1.060 1.092
capture    channels      2.298 2.401 2.553  2.430 2.559 2.634  0.957 0.992 1.023  0.996 1.058 1.087
capture    south band    2.220 2.359 2.440  2.427 2.473 2.598  0.913 0.984 1.002  1.004 1.021 1.074
capture    east          2.306 2.375 2.485  2.425 2.485 2.541  0.964 0.993 1.028  1.010 1.039 1.062
capture    SRAMs         0.751 1.104 1.260  1.272 1.377 1.568  0.341 0.471 0.530  0.538 0.573 0.642
host       east          1.359 1.385 1.394  1.368 1.413 1.441  0.586 0.598 0.605  0.593 0.609 0.619
=========  ============  =================  =================  =================  =================

The capture tree came out 0.14 ns later at the slow corner and 0.06 ns at the
fast one, more than the 50 ps of a drop-in replacement, and the integration
notes give the new arrivals (runs/clock-gating.rst). The host tree is within
22 ps. The skew of the capture registers fell from 0.32 to 0.22 ns, and the
SRAMs are clocked 1.1 to 1.3 ns ahead, against 1.1 to 1.6 ns.

Size, routing and drop
----------------------

==================================  =============  =============
Figure                              2.0 (REL10)    2.1 (REL11)
==================================  =============  =============
cells after synthesis               26,372         22,981
registers                           6,941          6,953
clock gates                         169            650
hold buffers                        339            404
cells placed and routed, sign-off   36,678         33,771
standard-cell area, routed          755,413 um2    751,806 um2
wire length                         4,415,256 um   4,244,158 um
vias                                315,368        294,509
setup, 150 MHz                      +0.155 ns      +0.090 ns
setup, 115 MHz                      +2.062 ns      +2.058 ns
hold                                +0.064 ns      +0.071 ns
static IR drop, 150 MHz             0.168%         0.160%
static IR drop, 115 MHz             0.130%         0.124%
==================================  =============  =============

The gated storage words and read registers need no hold multiplexer, which
took 3,400 cells out of synthesis. The hold buffers rose by 65, all at
global routing: scan paths took 319 against 209 and inputs 68 against 43,
while the SRAM inputs took none against 53 and crossings 10 against 24. The
input class grew because the command FIFO's words now take ``command_data``
straight into their flops, where the ungated words had a hold multiplexer in
the way. Which scan paths need the 110 more was not traced.
The setup margin at 150 MHz fell to +0.090 ns on stripe 1's SRAM read
(runs/worst-paths.rst).

Routing use after detailed routing, from the routing stage's report:

=======  ===========  ===========
Layer    2.0 (REL10)  2.1 (REL11)
=======  ===========  ===========
Metal2   53.6%        53.2%
Metal3   54.4%        54.3%
Metal4   55.1%        54.3%
Metal5   33.0%        32.9%
=======  ===========  ===========

Neither layout has overflow on any layer, and every SRAM pin is reached.

Not measured
------------

The power rests on a workload run without cell delays, so glitches are left
out, and the IR drop on the typical view of the SRAM, as in release 2.0.
