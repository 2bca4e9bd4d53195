Release 2.0 against release 1.1
===============================

Release 2.0 closes the base layout at 150 MHz and signs it off twice, as the
standard grade (``capture_engine-base``, 115 MHz) and as the fast grade
(``capture_engine_fast``, 150 MHz). The figures of release 2.0 come from the
sign-off reports of run REL10, ``make -j3 signoff THREADS=4`` on a clean
checkout of commit 3705404. Those of release 1.1 come from the sign-off reports of run
REL5 on commit a77d449. Release 1.1 was never timed at 150 MHz as a routed
layout, and its trial at the clock trees (run T1, runs/trial-150.rst) missed
by 1.025 ns.

Timing and size
---------------

=================================  =============  ==============  ==============
Figure                             1.1 (REL5)     2.0, 115 MHz    2.0, 150 MHz
=================================  =============  ==============  ==============
setup slack, slow corner           +0.980 ns      +2.062 ns       +0.155 ns
setup slack, fast corner           +3.186 ns      +3.357 ns       +1.389 ns
hold slack, fast corner            +0.072 ns      +0.064 ns       +0.064 ns
hold slack, slow corner            +0.243 ns      +0.239 ns       +0.239 ns
capture clock, mean arrival, slow  2.524 ns       2.374 ns        2.374 ns
capture clock skew                 0.229 ns       0.320 ns        0.320 ns
port registers off the mean        0.111 ns       0.158 ns        0.158 ns
hold buffers                       124            339             339
cells placed, spares apart         32,031         33,204          33,204
cells routed, spares apart         33,639         36,104          36,104
spare cells                        572            574             574
standard-cell area, routed         682,296 um2    755,413 um2     755,413 um2
wire length                        4,828,002 um   4,415,256 um    4,415,256 um
workload power, typical corner     37.7 mW        41.6 mW         52.3 mW
static IR drop, VDD                0.119%         0.130%          0.168%
static IR drop, VSS                0.081%         0.064%          0.083%
=================================  =============  ==============  ==============

The same layout has both grades' figures, so only the period-bound ones
differ between the two columns of release 2.0. The placed count comes from the
placement stage, the routed count from sign-off's placement check. The
standard-cell area grew by 10.7%: the configuration bus stage and the units'
strobe and data registers added about 850 synthesized cells, the reset tree
about 530 cells more than the chain it replaced, and repair at 6.666 ns the
rest. Power rises with the clock, and at 115 MHz by 10% over release 1.1 with
the larger design. The hold buffers rose from 124 to 339. Hold does not
depend on the period, but the macros are clocked further ahead and the tree
has more skew between the gated branches.

Routing use by layer
--------------------

Use of the global-routing capacity after detailed routing, from the routing
stage's report:

=======  ==========  ==========
Layer    1.1 (REL5)  2.0 (REL10)
=======  ==========  ==========
Metal2   52.8%       53.6%
Metal3   55.0%       54.4%
Metal4   54.8%       55.1%
Metal5   37.4%       33.0%
=======  ==========  ==========

Neither layout has overflow on any layer, and every SRAM pin is reached.

Clock insertion delay and skew by region
----------------------------------------

``make clock-regions`` times every register of a finished layout, with its
wires extracted and each corner's capacitance, and gives the insertion delay
of each clock by the fence of the register (the south band holds what no
fence holds, and the SRAMs count apart). Release 1.1's figures come from the
finished layout of run REL5, read by the same script.

=========  =============  ====================  ====================
Clock      Region         1.1 min/mean/max ns   2.0 min/mean/max ns
=========  =============  ====================  ====================
capture    west           2.346 2.470 2.544     2.288 2.397 2.523
capture    channels       2.362 2.479 2.599     2.298 2.401 2.553
capture    south band     2.388 2.434 2.482     2.220 2.359 2.440
capture    east           2.363 2.401 2.430     2.306 2.375 2.485
capture    SRAMs          1.456 1.498 1.541     0.751 1.104 1.260
capture    registers      2.346 2.456 2.599     2.220 2.393 2.553
host       east           1.365 1.396 1.412     1.359 1.385 1.394
=========  =============  ====================  ====================

These are the slow corner's figures. At the fast corner the capture
registers lie between 0.972 and 1.055 ns in release 1.1 and between 0.913 and
1.054 ns in release 2.0. The capture tree's insertion delay is no longer than
release 1.1's: its mean register arrival fell by 0.06 ns and its latest by
0.05 ns. The skew of the registers across the whole die grew from 0.25 to
0.33 ns, most of it between the south band and the rest. The SRAMs are
clocked 1.13 to 1.64 ns ahead of the mean register arrival, against about 1.0
ns in release 1.1 (plan, SRAM timing).

Reset tree
----------

The synchronized capture reset reaches 4,638 reset pins and clock-gate
enables through a tree built by its own stage (plan, Clock trees), in place of
the buffers that repair strung on it in release 1.1, up to 40 of them in a
row to the far banks. With ideal clocks it
arrives 1.78 to 4.01 ns after the clock edge at the slow corner, where the
chain reached the far banks at 9.7 ns in trial T1. In the fast grade's
sign-off the worst recovery check of the capture reset, at
``stripes[2].bank2.read_pending``, has +1.389 ns at the slow corner, and the
worst removal check of any reset +0.604 ns at the fast corner.

Not measured
------------

Release 1.1 has no figures at 150 MHz beyond the trial. The power figures rest
on a workload run without cell delays, so glitches are left out, and the IR
drop on the typical view of the SRAM, as in release 1.1.
