Trial floorplan of the deep derivative
======================================

``capture_engine_deep`` is the capture engine with twelve
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros (784.48 x 336.46 um). Its outline
follows the capture engine's rule with the cell area at RTL freeze, so the
core is 3,794.88 x 1,897.56 um and the die 3,815.04 x 1,920.24 um
(7,325,792 um2). The field of macros against the north edge is 2,434.08 x
1,585.79 um, which leaves a south band of 311.77 um and 1,360.80 um of width
for the west and east strips together. The first floorplan gives the east
strip the capture engine's 200.16 um and the west strip the remaining
1,160.64 um, with no extension of the west region into the south band. Run D1
is that floorplan taken through placement, and this record sets the west
strip's width from it.

Runs
----

D1 is ``make place LEVEL=capture_engine_deep THREADS=4`` from the
synthesized netlist (22,931 cells) with the settings of
``flow/levels/capture_engine_deep.tcl``. D1-600 and D1-480 are the same with
the east strip widened so that the west strip is 600.48 um and 480.00 um
(``BUILD=build/deep_w600`` and ``build/deep_w480``). Each placed database was
then routed globally by ``scripts/trial_route.tcl``, run in the layout tool
as the Makefile runs a stage (``BUILD``, ``PROJECT`` and ``LEVEL`` in the
environment), with the routing stage's layer adjustments. It writes
``trial_route.txt`` (usage by layer and window, the west strip's density by
slice, the timing of the global routes) and ``trial_gcells.csv``, which
``python3 scripts/congestion_map.py trial_gcells.csv trial_congestion.png``
draws. Logs and reports of D1 are in ``build/capture_engine_deep``:

====================================  =========================================
File                                  Contents
====================================  =========================================
``logs/floorplan.log``                outline, macro places, fences, pins
``logs/pdn.log``                      grid, strap pairs per macro band
``logs/place.log``                    placement, spares, scan, repair
``place_timing.txt``                  placed timing, slow corner, ideal clocks
``logs/trial_route.log``              trial global route
``trial_route.txt``                   usage by window, density, timing
``trial_congestion.png``              congestion map, busier direction per gcell
``place.png``, ``place_units.png``    layout picture and cells by unit
``logs/check_floorplan.log``          floorplan and scan check
``logs/signoff_early.log``            early sign-off run
====================================  =========================================

Placement
---------

D1 placed 29,988 standard cells beside the 12 macros, with 614 spare cells in
25 islands and 6,992 scan flops in eight chains. The south band holds nine
repeater islands where the capture engine's holds seven, because the plan's
pitch of 400 um repeats along a band of 3,794.88 um, and they run at
y = 155 um, the middle of the shallower band. The placement stage's report at the slow corner with OCV,
uncertainty, scan flops and clock gates, ideal clocks and estimated wires:

::

    clock         setup WNS  setup TNS   hold WNS   hold TNS
    capture_clk       0.281        0.0     -0.525    -10.046
    host_clk          2.419        0.0      0.228        0.0

The three worst capture paths are SRAM reads (``stripes[1].bank1`` at
+0.281 ns), as the plan's read budget of +0.29 ns before the clock advance
expects. The worst path past the reads is a counter's reached flag at
+1.355 ns on the trial's global routes. Hold is not judged with ideal clocks,
and the misses are the macros' ``A_DIN`` hold windows, which the advance of
the macros' clock covers.

West strip
----------

The west units fill the strip at 19% on average. By slice of 100 um from the
west core edge:

==============  =====  =========  =======
Slice (um)      Cells  Area um2   Density
==============  =====  =========  =======
0 to 100        440    15,092     8.0%
100 to 200      914    22,920     12.1%
200 to 300      1,071  27,710     14.6%
300 to 400      1,267  29,555     15.6%
400 to 500      1,351  34,573     18.2%
500 to 600      1,805  41,354     21.8%
600 to 700      1,886  43,714     23.0%
700 to 800      2,229  45,445     23.9%
800 to 900      2,473  48,307     25.5%
900 to 1,000    1,977  44,669     23.5%
1,000 to 1,100  2,060  42,308     22.3%
1,100 to 1,161  1,150  23,810     20.7%
==============  =====  =========  =======

The placer spreads the logic over the whole strip, densest next to the field
where the ring controller and the packer meet the channel mouths, and leaves
the north-west corner empty (``place_units.png``).

Congestion
----------

No layer overflows in any of the three trials, and all 4,200 SRAM signal
pins are reached. A mouth window is a channel's end with 150 um on either
side of the field's edge, and gcells on a macro are left out. Usage of
Metal2 and Metal4 (vertical), mean per cent of the tracks and the share of
gcells above 90%:

==========================  ===========  ===========  ===========
Figure                      D1 (1,161)   D1-600       D1-480
==========================  ===========  ===========  ===========
west strip density          19.0%        36.7%        45.9%
channel A west mouth, M2    36.1 / 0.9   45.2 / 5.7   54.2 / 10.4
channel A west mouth, M4    40.6 / 3.0   52.7 / 11.3  66.0 / 13.7
channel B west mouth, M2    56.4 / 10.2  75.5 / 23.8  73.7 / 22.5
channel B west mouth, M4    62.4 / 13.3  81.8 / 27.0  81.5 / 27.3
die over 100% (router)      1.0%         1.6%         1.1%
tightest gcell (router)     119%         118%         117%
placed wirelength (mm)      4,534        4,383        4,278
setup WNS, trial routes     +0.312 ns    +0.308 ns    +0.302 ns
worst past the SRAM reads   +1.355 ns    +1.417 ns    +1.346 ns
==========================  ===========  ===========  ===========

Horizontal usage at the mouths (Metal3, Metal5) stays under 31% in every
trial. The tightest spot lies at the south-west corner of the field (1,138 to
1,166 um, 86 to 115 um in D1), where the nets between the west strip, the
south band and channel B turn. In the narrower strips the vertical traffic
that climbs the field's west edge to the mouths crowds into a column of red
gcells along the strip's east side (``build/deep_w600/trial_congestion.png``).

Decision
--------

The west strip stays at 1,160.64 um and the east strip at 200.16 um.
Narrowing the strip packs the logic to 37 or 46%, but it gains no timing
(the SRAM reads bind in every trial and the next path moves by less than
0.1 ns) and only 3 to 6% of wirelength, while the vertical layers at
channel B's west mouth rise from 62% to 82% with twice the share of crowded
gcells. The clock tree, the repairs and the hold buffers still have to fit
there, so the spare width is left in the west strip as routing room around
the mouths. That width is what the 52% rule costs with macros this tall.

Checks
------

``make check-floorplan LEVEL=capture_engine_deep`` first failed only
``scan_lengths``, against the capture engine's chain lengths. The derivative's
chains hold 949 flops each (950 in chain 6) and 348 on ``host_clk``, with 77
spare flops, and the level's own lengths now stand in its settings. The check
then passed every item.

``signoff run signoff/capture_engine_deep.toml --early
build/capture_engine_deep/place.def --out build/hb_deep_early`` ended with
``SIGNOFF PARTIAL`` (lock, constrained, sdc and exceptions passed, placement
not applicable). An early run does not judge the grid, so the missing supply
sources did not show.

Not checked
-----------

The trial figures come from the flow's own estimates. Density and congestion
were compared at placement only, and D1-600 and D1-480 went no further.
