Layout of the deep derivative
=============================

``capture_engine_deep`` is laid out on the outline and floorplan of the run
record "Trial floorplan of the deep derivative": a die of 3,815.04 x
1,920.24 um, the field of twelve ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros
against the north edge, a west strip of 1,160.64 um, an east strip of
200.16 um and a south band of 311.77 um. The capture clock runs at 8.695 ns
(115 MHz), the derivative's only grade. This record gives the first two runs
from the synthesized netlist to GDS.

Runs
----

D2 is ``make finish LEVEL=capture_engine_deep THREADS=4`` with the chains
stitched by location at placement, as in the capture engine. D3 is the same
with ``scan_leaf_order`` set, so the clock tree stage stitches each chain
again once its leaves stand (see Scan hold buffers). Both build the same
placement and the same clock tree, and differ from the tree stage's chain
order on. Every stage's log is in ``build/capture_engine_deep/logs``, and
D2's reports are kept in ``build/capture_engine_deep/run1``.

Slack is in ns at the slow corner with OCV and uncertainty, hold is the
worse of both corners, and the flow's own reports give every row but the
sign-off one. Placement has ideal clocks, so its hold is not judged. The cts
rows come after the tree stage's repair, before any hold repair, and the grt
rows after repair. Cells are standard cells without fill, macros excluded.

===  ======  ===========  ===========  ========  ========  ========  ===  ======  =========  ==========
Run  Stage   WNS capture  TNS capture  WNS host  Hold WNS  Overflow  DRC  Cells   Hold bufs  Area (um2)
===  ======  ===========  ===========  ========  ========  ========  ===  ======  =========  ==========
D2   place   +0.281       0.0          +2.419    ideal     0         -    29,988  9          670,958
D2   cts     -0.242       -1.840       +1.370    -0.162    -         -    -       9          -
D2   grt     +0.210       0.0          +1.344    +0.048    0         -    -       397        -
D2   route   +1.005       0.0          +1.995    +0.064    0         0    -       397        -
D2   final   +1.013       0.0          +1.985    +0.064    0         0    33,679  397        758,933
D3   place   +0.281       0.0          +2.419    ideal     0         -    29,988  9          670,958
D3   cts     +0.238       0.0          +1.914    -0.162    -         -    -       10         -
D3   grt     +0.477       0.0          +1.658    +0.072    0         -    -       191        -
D3   route   +0.886       0.0          +2.231    +0.052    0         0    -       191        -
D3   final   +0.820       0.0          +2.209    +0.049    0         0    33,656  191        754,613
D3   sign    +1.044       0.0          both      +0.068    -         -    33,656  191        754,613
===  ======  ===========  ===========  ========  ========  ========  ===  ======  =========  ==========

The placement overflow is that of the trial global route. Detailed routing
left no violation in either run after its passes (1,386 violations after the
first pass of D3), and all 4,200 SRAM signal pins are reached. The tree
stage's worst path before repair in D2 ran from ``memory_test.phase[0]`` in
the east strip across the field to a clock gate of the ring controller in
the west strip (-0.242 ns after repair), and global routing's setup repair
closed it. D3's worst routed path is a configuration read-back inside the
west strip, from ``config_stage.staged_address[3]`` to
``counters[0].counter.cfg_read_data[11]``, whose launching flop is clocked
0.5 ns after the capturing one.

Sign-off
--------

``signoff run signoff/capture_engine_deep.toml --only slack,electrical,clocks
-j 4 --out build/hb_deep_slack`` on D3 passed all three checks::

    PASS  electrical   19 of 19 items passed, 77 s
    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 122 s
    figures: period_ns=8.695 setup_slack_ns=1.0439 hold_slack_ns=0.067971

The same layout timed at 100 MHz (``CAPTURE_PERIOD=10.0`` in the
environment of the run, ``--only slack --out build/hb_deep_slack100``)
passed slack with +2.310 ns of setup and the same hold. By mode and corner:

=====  =======  ===============  ==============  ==============
Mode   Corner   Setup, 115 MHz   Setup, 100 MHz  Hold
=====  =======  ===============  ==============  ==============
func   slow     +1.044           +2.310          +0.243
func   typ      +3.041           +3.487          +0.133
func   fast     +3.355           +4.139          +0.068
shift  slow     +2.600           +2.600          +0.243
shift  typ      +3.307           +3.307          +0.133
shift  fast     +3.694           +3.694          +0.068
=====  =======  ===============  ==============  ==============

The worst setup path at both periods is the read of ``stripes[1].bank3``
(``A_DOUT[13]`` to its read register), the pair with the least advance.
``--only equiv`` passed on the final netlist (``build/hb_deep_equiv``).

Hold buffers by class
---------------------

Hold is repaired at global routing class by class with the capture engine's
margins. The routed rounds added none in either run.

=======  ======  ====  ====  ======
Class    Margin  D2    D3    Change
=======  ======  ====  ====  ======
removal  0.28    0     0     0
sram     0.15    0     0     0
scan     0.12    308   56    -252
input    0.12    63    109   +46
output   0.11    0     0     0
cross    0.07    17    16    -1
leaf     0.05    0     0     0
=======  ======  ====  ====  ======

The cell table counts 9 more in both runs, which the placement stage's setup
repair named as hold buffers, and one more in D3 from the tree stage's
repair. The input class covers the FIFO and sample registers behind their
ports, which the restitched chains do not touch. It moved with the repair's
choice between one buffer at a port net and one at each endpoint (247
endpoints inside the margin in D2, 188 in D3).

Scan hold buffers
-----------------

``scripts/scan_hold_trace.tcl`` walks every chain of a stage's database
through buffers and inverters and writes one line per step: launch and
capture flop, their leaf drivers, the distance, the hold buffers on the way
and the hold slack of the capture pin at the fast corner (run in the layout
tool with ``TRACE_DB`` and ``TRACE_OUT``). On D2's global routes all 304
traced scan hold buffers sat on 292 steps between two leaves, and none on the
1,423 steps within a leaf, whose worst hold slack was +0.166 ns against the
scan margin of 0.12 ns. Between two leaves the derate charges the launch and
the capture branch below their common tree node, about 0.1 ns at the fast
corner, while the two flops are only 25 to 110 um apart. The clock skew
itself was small (0.023 ns median on the buffered steps).

The tree stage of D3 therefore gathers the flops of each leaf in their chain
(``flow/scan_leaf_order.tcl``). A leaf takes the place of its first flop in
the chain and its flops keep their order, so every chain keeps its flops,
its length and its loop from the south edge. The stitch at placement stays
as it was, since the leaves do not exist before the tree.

=====  =============  ===========  =============  ===========
Chain  D2 cross-leaf  D2 buffers   D3 cross-leaf  D3 buffers
=====  =============  ===========  =============  ===========
0      796            5            133            0
1      719            43           157            7
2      750            45           188            12
3      756            27           180            5
4      679            58           173            16
5      784            55           168            9
6      825            67           148            2
7      252            4            45             0
all    5,561          304          1,192          51
=====  =============  ===========  =============  ===========

The 51 buffers left sit on 46 steps between leaves again, 37 of which start
or end on a clock gate's branch. The grt stage counts 4 and 5 more scan buffers than
the trace, on the steps from ``scan_in`` ports into the first flops, which the
trace does not walk.

SRAM clock advance
------------------

The tree stage hangs each facing pair on a tap of its own, 1.2 ns ahead of
the mean register latency on placement estimates (the level's settings give
the reasons for keeping 1.2 ns). ``scripts/sram_advance.tcl`` gives each
macro's advance on the extracted wires against its own read registers, with
late arrivals at the slow corner:

=========  ===================  ======  ===========  ========  ==========
Pair       Tap                  Branch  Tree stage   Routed    Read slack
=========  ===================  ======  ===========  ========  ==========
stripe 0A  ``clknet_6_0_0``     1,139   1.200        1.290     +1.352
stripe 0B  ``clknet_7_0_0``     820     1.225        1.200     +1.164
stripe 1A  ``clknet_5_3_0``     1,571   1.195        1.530     +1.551
stripe 1B  ``clknet_8_4_0``     570     1.162        1.117     +1.026
stripe 2A  ``clknet_5_2_0``     765     1.194        1.435     +1.456
stripe 2B  ``clknet_8_3_0``     341     1.331        1.288     +1.278
=========  ===================  ======  ===========  ========  ==========

Branch is the length in um from the head buffer at the tap to the buffer in
the channel, and read slack is the flow's, at the slow corner. At the fast
corner the pairs are 0.48 to 0.61 ns ahead.

The difference is set by the branch's trunk. The tree stage times the long
wire from the tap to the channel with the clock wire values of placement
(2.49e-3 kohm/um), but the router takes it up to Metal4 and Metal5
(0.63e-3 and 0.68e-3 kohm/um). The register tree came out 0.42 ns earlier
once routed, the channel B branches, on taps at levels 7 and 8 with 341 to
820 um of trunk, came out about as much earlier and kept their advance
within 0.05 ns, and the channel A branches, on taps at levels 5 and 6 with
up to 1,592 um of trunk on Metal4 and Metal5, came out up to 0.80 ns earlier
and gained up to 0.34 ns. No branch found a tap above its own read registers
within reach, so the derate charges both clock paths below their common node,
and the reads still keep +1.03 ns at least.

Clocks
------

The flow's report on the extracted wires of D3 (``route_clocks.txt``),
registers only:

===========  ======  ==========  =========  =========
Clock        Corner  Mean (ns)   Skew (ns)  SRAM adv
===========  ======  ==========  =========  =========
capture_clk  slow    2.866       0.258      1.06-1.44
capture_clk  fast    1.184       0.078      0.44-0.57
host_clk     slow    1.581       0.132      -
host_clk     fast    0.690       0.062      -
===========  ======  ==========  =========  =========

``make clock-regions LEVEL=capture_engine_deep`` put the capture registers
of every region between 2.745 and 3.004 ns at the slow corner (0.259 ns),
and sign-off's clocks check gave 0.266 ns of skew and a mean arrival of
2.854 ns. The trees get no trim cell at the ports, so their insertion delays
are the tree builder's own. The retiming register of the trigger
(``trigger_output.trigger_retimed``) stands at 2,042 um, 295 um, at the top of
the south band in the middle of the die.

Not checked
-----------

``signoff run ... --only ir`` could not run: its activity comes from the
testbench, which did not build in the working tree (``tb/capture_engine_tb.sv``
refers to ``sram_fault_pkg``, which the bench's build did not find), so the
3% drop per rail is unchecked. The supply sources of ``build/capture_engine_deep/supply_sources.toml``
equal those of the sign-off configuration. The layout tool's own static
analysis of the final layout, with its default sources and default activity
(63.7 mW at the slow corner), gave 0.67% on VDD and 0.59% on VSS, which says
little, since it feeds the grid everywhere and not at the feed points. DRC, LVS, antenna, power and the
simulation checks of sign-off were not run, and neither was the scan flush
of the restitched chains. The input class's hold buffers moved by 46 between
two runs that differ only in the scan nets, which shows how far repair's
choices can move a class.
