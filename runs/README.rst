Runs
====

Each row is one run of the flow. Slack is at the slow corner in ns, for
``capture_clk`` and ``host_clk``. Before the clock tree, clocks are ideal and
hold is not judged. Cells are placed standard cells, macros excluded. A run
named after a tree was made from that commit with the files named in its
record changed in the working tree.

======  ================  =====  ===========  ===========  ========  ========  =========  ===  ======  =========  ==========
Run     Source            Stage  WNS capture  TNS capture  WNS host  Hold WNS  Overflow   DRC  Cells   Hold bufs  Area (um2)
======  ================  =====  ===========  ===========  ========  ========  =========  ===  ======  =========  ==========
P8      tree of 3aa539a   place  +0.274       0.0          +1.703    ideal     5 tracks   -    35,697  -          -
P6      tree of 3aa539a   place  +0.271       0.0          +1.960    ideal     27 tracks  -    33,118  -          -
P6-CI   31e41d3, clean    place  -0.545       -2.165       +1.648    ideal     -          -    33,141  -          -
ROUTE1  tree of bcd5580   route  -2.438       -15.578      +1.671    +0.071    0          0    -       -          -
ROUTE2  tree of 1577f27   route  +0.141       0.0          +1.369    +0.126    0          0    -       -          -
REL     e1c5740, clean    place  +0.894       0.0          +1.676    ideal     -          -    33,028  -          -
REL     e1c5740, clean    cts    +1.447       0.0          +1.385    +0.100    -          -    -       -          -
REL     e1c5740, clean    grt    -0.627       -0.627       +1.105    +0.157    0          -    -       -          -
REL     e1c5740, clean    route  +1.170       0.0          +1.188    +0.089    0          0    40,088  -          -
REL2    21f284c, clean    place  +1.086       0.0          +1.731    ideal     -          -    34,344  -          -
REL2    21f284c, clean    cts    +1.608       0.0          +1.533    +0.100    -          -    -       -          -
REL2    21f284c, clean    grt    +1.022       0.0          +1.339    +0.243    0          -    -       -          -
REL2    21f284c, clean    route  +1.160       0.0          +1.403    +0.132    0          0    41,455  5,754      764,898
REL2    21f284c, whole    final  +1.204       0.0          both      +0.159    0          0    41,455  5,754      764,898
T7      tree of 6287da8   place  +1.088       0.0          +1.751    ideal     -          -    32,010  20         641,008
T7      tree of 6287da8   cts    +1.342       0.0          +1.639    -0.113    -          -    -       20         -
T7      tree of 6287da8   grt    +1.329       0.0          +1.759    +0.070    0          -    -       219        -
T7      tree of 6287da8   route  +1.302       0.0          +1.756    +0.070    0          0    33,777  219        673,950
T7      tree of 6287da8   final  +1.153       0.0          both      +0.070    0          0    33,777  219        673,950
REL3    91690d7, clean    place  +1.088       0.0          +1.751    ideal     -          -    32,010  20         641,008
REL3    91690d7, clean    cts    +1.342       0.0          +1.639    -0.113    -          -    -       20         -
REL3    91690d7, clean    grt    +1.329       0.0          +1.759    +0.070    0          -    -       219        -
REL3    91690d7, clean    route  +1.302       0.0          +1.756    +0.070    0          0    33,777  219        673,950
REL3    91690d7, whole    final  +1.153       0.0          both      +0.070    0          0    33,777  219        673,950
REL3    91690d7, derated  eco    +0.825       0.0          +1.661    +0.069    0          0    33,886  219        675,323
REL3    91690d7, derated  final  +1.017       0.0          both      +0.070    0          0    33,886  219        675,323
R10     fbfb579, clean    route  +1.302       0.0          +1.756    +0.070    0          0    33,777  219        673,950
S1      tree of 6c07651   place  +1.086       0.0          +1.732    ideal     -          -    32,603  -          -
S1      tree of 6c07651   cts    +1.465       0.0          +1.636    -0.125    -          -    -       -          -
S1      tree of 6c07651   grt    +1.369       0.0          +1.743    +0.070    0          -    -       124        -
S1      tree of 6c07651   route  +1.426       0.0          +1.760    +0.070    0          0    34,211  124        682,296
S1      tree of 6c07651   final  +0.980       0.0          both      +0.072    0          0    34,211  124        682,296
S1      derated           eco    +0.864       0.0          +1.670    +0.065    0          0    -       124        -
S1      derated           final  +0.892       0.0          both      +0.072    0          0    -       124        -
P1      012e452 on S1     eco    +0.775       0.0          +1.744    +0.067    -          0    34,211  124        682,296
P1      012e452 on S1     final  +0.902       0.0          both      +0.072    -          0    34,211  124        682,296
REL5    a77d449, clean    place  +1.086       0.0          +1.732    ideal     -          -    32,603  -          -
REL5    a77d449, clean    cts    +1.465       0.0          +1.636    -0.125    -          -    -       -          -
REL5    a77d449, clean    grt    +1.369       0.0          +1.743    +0.070    0          -    -       124        -
REL5    a77d449, clean    route  +1.426       0.0          +1.760    +0.070    0          0    34,211  124        682,296
REL5    a77d449, whole    final  +0.980       0.0          both      +0.072    0          0    34,211  124        682,296
REL5    a77d449, derated  eco    +0.892       0.0          +1.670    +0.065    0          0    34,291  124        683,212
REL5    a77d449, derated  final  +0.941       0.0          both      +0.072    0          0    34,291  124        683,212
REL5    a77d449 polarity  eco    +0.747       0.0          +1.740    +0.068    -          0    34,211  124        682,296
REL5    a77d449 polarity  final  +0.900       0.0          both      +0.072    -          0    34,211  124        682,296
T1      tree of 44c26c0   place  -0.773       -581.754     +0.989    ideal     -          -    32,546  -          -
T1      tree of 44c26c0   cts    -1.025       -59.825      +0.802    -0.221    -          -    -       -          -
T2      tree of 20335c3   cts    +0.102       0.0          +1.264    -0.157    -          -    -       -          -
T2      tree of 20335c3   route  +0.082       0.0          +1.209    +0.073    0          0    -       -          -
T3      tree of 30aa2ad   cts    -0.788       -63.326      +0.966    -0.546    -          -    -       -          -
F1      tree of cb8e8d3   final  +0.118       0.0          +1.335    +0.070    0          0    -       -          -
F1      tree of cb8e8d3   sign   -0.200       -0.446       both      -         -          -    -       -          -
F2      tree of 04925fd   final  +0.132       0.0          +1.029    +0.061    0          0    -       339        -
F2      tree of 04925fd   sign   +0.155       0.0          both      +0.064    0          0    36,678  339        755,413
REL10   3705404, clean    place  -0.801       -587.074     +1.073    ideal     -          -    33,204  -          -
REL10   3705404, clean    cts    +0.026       0.0          +1.047    -0.114    -          -    -       -          -
REL10   3705404, clean    grt    -0.056       -0.697       +1.142    +0.066    0          -    -       -          -
REL10   3705404, clean    route  +0.131       0.0          +1.034    +0.060    0          0    -       -          -
REL10   3705404, clean    final  +0.132       0.0          +1.029    +0.061    0          0    -       339        -
REL10   3705404, fast     sign   +0.155       0.0          both      +0.064    0          0    36,678  339        755,413
REL10   3705404, base     sign   +2.062       0.0          both      +0.064    0          0    36,678  339        755,413
REL10   3705404, derated  eco    +2.085       0.0          +2.053    +0.060    0          0    -       -          -
REL10   3705404, derated  sign   +2.062       0.0          both      +0.064    0          0    36,809  -          757,084
REL10   3705404 polarity  eco    +0.435       0.0          +2.049    +0.062    -          0    -       -          -
REL10   3705404 polarity  sign   +0.722       0.0          both      +0.064    -          0    36,678  339        755,413
C2      tree of 8255a5c   final  +0.075       0.0          +1.653    +0.061    0          0    -       -          -
C11     tree of 8255a5c   final  +0.080       0.0          +1.699    +0.071    0          0    -       -          -
T5      tree of dce5025   final  +0.007       0.0          +1.637    +0.067    0          0    33,697  390        751,704
T5      tree of dce5025   sign   +0.071       0.0          both      +0.070    -          -    -       390        -
T6      tree of 864cfe3   final  +0.073       0.0          +1.637    +0.067    0          0    33,848  390        753,264
T6      tree of 864cfe3   sign   +0.088       0.0          both      +0.070    -          -    33,848  390        753,264
T11     tree of c78f752   final  +0.075       0.0          +1.619    +0.071    0          0    -       404        -
T11     tree of c78f752   sign   +0.090       0.0          both      +0.071    -          -    -       404        -
REL11   e681373, clean    place  -0.796       -631.647     +1.582    ideal     -          -    29,814  -          665,977
REL11   e681373, clean    cts    -0.597       -101.458     +1.558    -0.142    -          -    -       -          -
REL11   e681373, clean    grt    +0.019       0.0          +1.515    +0.042    0          -    -       -          -
REL11   e681373, clean    route  +0.072       0.0          +1.627    +0.071    0          0    -       -          -
REL11   e681373, clean    final  +0.075       0.0          +1.619    +0.071    0          0    -       404        -
REL11   e681373, fast     sign   +0.090       0.0          both      +0.071    0          0    33,771  404        751,806
REL11   e681373, base     sign   +2.058       0.0          both      +0.071    0          0    33,771  404        751,806
REL11   e681373, derated  eco    +2.040       0.0          +2.097    +0.071    0          0    -       -          -
REL11   e681373, derated  sign   +2.058       0.0          both      +0.071    0          0    33,867  -          753,063
REL11   e681373 polarity  eco    +0.872       0.0          +2.086    +0.071    -          0    -       -          -
REL11   0c4ed5d polarity  sign   +1.122       0.0          both      +0.071    -          0    33,771  404        751,806
REL12   04c865a, fast     sign   +0.090       0.0          both      +0.071    0          0    33,771  404        751,806
REL12   04c865a, base     sign   +2.058       0.0          both      +0.071    0          0    33,771  404        751,806
REL12   04c865a, derated  sign   +2.058       0.0          both      +0.071    0          0    33,867  -          753,063
REL12   04c865a polarity  sign   +1.122       0.0          both      +0.071    -          0    33,771  404        751,806
D1      tree of 3d51824   place  +0.281       0.0          +2.419    ideal     0          -    29,988  9          670,958
D2      tree of 3d51824   final  +1.013       0.0          +1.985    +0.064    0          0    33,679  397        758,933
D3      tree of 3d51824   final  +0.820       0.0          +2.209    +0.049    0          0    33,656  191        754,613
D3      tree of 3d51824   sign   +1.044       0.0          both      +0.068    -          -    33,656  191        754,613
REL13   bd664d1, fast     sign   +0.090       0.0          both      +0.071    0          0    33,771  404        751,806
REL13   bd664d1, base     sign   +2.058       0.0          both      +0.071    0          0    33,771  404        751,806
REL13   bd664d1, derated  sign   +2.058       0.0          both      +0.071    0          0    33,867  -          753,063
REL13   bd664d1 polarity  sign   +1.122       0.0          both      +0.071    -          0    33,771  404        751,806
REL13   bd664d1, deep     sign   +1.044       0.0          both      +0.068    0          0    33,656  191        754,613
REL14   c01381a, clean    place  -0.785       -585.490     +1.587    ideal     -          -    30,380  -          674,951
REL14   c01381a, clean    cts    +0.004       0.0          +1.575    -0.153    -          -    -       -          -
REL14   c01381a, clean    grt    -0.194       -1.552       +1.571    +0.070    0          -    -       -          -
REL14   c01381a, clean    route  +0.024       0.0          +1.601    +0.059    0          0    -       -          -
REL14   c01381a, clean    final  +0.023       0.0          +1.590    +0.059    0          0    -       364        -
REL14   c01381a, fast     sign   +0.048       0.0          both      +0.065    0          0    33,891  364        758,049
REL14   c01381a, base     sign   +2.016       0.0          both      +0.065    0          0    33,891  364        758,049
REL14   c01381a, derated  eco    +1.992       0.0          +1.991    +0.059    0          0    -       -          -
REL14   c01381a, derated  sign   +2.016       0.0          both      +0.065    0          0    33,998  -          759,459
REL14   c01381a polarity  eco    +0.401       0.0          +1.979    +0.059    -          0    -       -          -
REL14   c01381a polarity  sign   +0.434       0.0          both      +0.065    -          0    33,891  364        758,049
REL14   c01381a, deep     final  +1.015       0.0          +1.569    +0.040    0          0    33,728  167        754,181
REL14   c01381a, deep     sign   +1.065       0.0          both      +0.064    0          0    33,728  167        754,181
REL15   c1dfa8f, clean    place  -0.785       -585.490     +1.587    ideal     -          -    30,380  -          674,951
REL15   c1dfa8f, clean    cts    +0.117       0.0          +1.574    -0.143    -          -    -       -          -
REL15   c1dfa8f, clean    grt    +0.123       0.0          +1.568    +0.070    0          -    -       -          -
REL15   c1dfa8f, clean    route  +0.133       0.0          +1.669    +0.063    0          0    -       -          -
REL15   c1dfa8f, clean    final  +0.137       0.0          +1.666    +0.062    0          0    -       336        -
REL15   c1dfa8f, fast     sign   +0.149       0.0          both      +0.069    0          0    33,316  336        742,692
REL15   c1dfa8f, base     sign   +2.117       0.0          both      +0.069    0          0    33,316  336        742,692
REL15   c1dfa8f, derated  eco    +2.102       0.0          +2.091    +0.063    0          0    -       -          -
REL15   c1dfa8f, derated  sign   +2.117       0.0          both      +0.069    0          0    33,426  -          744,080
REL15   c1dfa8f polarity  eco    +0.109       0.0          +2.052    +0.063    -          0    -       -          -
REL15   c1dfa8f polarity  sign   +0.433       0.0          both      +0.069    -          0    33,316  336        742,692
REL15   c1dfa8f, deep     final  +1.015       0.0          +1.569    +0.040    0          0    33,728  167        754,181
REL15   c1dfa8f, deep     sign   +1.065       0.0          both      +0.064    0          0    33,728  167        754,181
======  ================  =====  ===========  ===========  ========  ========  =========  ===  ======  =========  ==========

Overflow at placement is the placer's congestion estimate, not global
routing. P8 and P6 had timing repair in the placement stage, which commit
31e41d3 did not yet hold. Hold is the worse of the slow and fast corners.
From T7 on, hold is repaired only at global routing, so the cts row gives
hold before any repair. The routed cell count includes the clock tree, repair
and hold buffers and antenna diodes, and leaves out fill cells. Hold bufs
counts the cells that repair named as hold buffers, and Area is the area of
the standard cells in um2 (``make cell-table``).

REL is ``make signoff`` on a clean checkout at commit e1c5740, and its
sign-off is recorded in read-chain-hierarchy.rst. REL2 is the same at commit
21f284c, recorded in signoff-run.rst. T7 is the flow of commit 6287da8 run
from the synthesized frozen RTL, with only the timing checks of sign-off in
its final row. REL3 is ``make signoff`` on a clean checkout at commit
91690d7, which built the same layout as T7 and signed off both revisions.
Its derated rows give the scripted change on the routed base, whose eco row
comes from the stage's own extraction. A whole or final row gives the worst
slack over both clocks and all corners.

From S1 on, the placed and routed cell counts include the 572 spare cells
(9,642 um2). R10 is release 1.0 built again from its own commit on this
machine, with the same layout as REL3. S1 is the flow of commit 6c07651, the
first base with spare cells, with the final row from a sign-off run without
``--record``. Its derated rows give the derated change made on it, and P1 the
metal-only polarity change on it, whose eco row comes from the stage's own
extraction and which changes no cell (runs/spares.rst, runs/polarity.rst).
REL5 is ``make -j3 signoff`` on a clean checkout of commit a77d449, release
1.1, with decap cells in the rows of every revision (runs/signoff-rel5.rst).

From T1 on, slack of ``capture_clk`` is at the capture period of the fast
grade, 6.666 ns, except in the derated and polarity rows, which are timed at
8.695 ns. T1 is the flow of release 1.1 at 6.666 ns through the clock trees,
T2 the flow's fixes on the same RTL and T3 the clock trunks
(runs/trial-150.rst). F1 and F2 are the release 2.0 RTL, with the sign rows
from sign-off's timing of the fast grade (runs/fast-closure.rst). REL10 is
``make -j3 signoff THREADS=4`` on a clean checkout of commit 3705404, release
2.0 (runs/signoff-rel10.rst): its base rows come from the flow at 6.666 ns,
its sign rows from sign-off at each configuration's period (6.666 ns for the
fast grade, 8.695 ns for the others), and the derated and polarity eco rows
from the stages' own extraction at 8.695 ns. Runs REL6 to REL9 built the same
base layout and failed or were stopped for the reasons in that record.

C2 to T11 are the gated RTL of release 2.1 at 6.666 ns (runs/clock-gating.rst),
with the sign rows from sign-off's ``--only slack,electrical,clocks,power`` of
the fast grade. REL11 is ``make -j3 signoff THREADS=4`` on a clean checkout of
commit e681373, release 2.1 (runs/signoff-rel11.rst), with the same layout as
T11: its base rows come from the flow at 6.666 ns and its sign rows from
sign-off at each configuration's period.
REL12 is release 2.1: ``make -j3 signoff THREADS=4`` and ``make -j3 release
THREADS=4`` on a clean checkout of commit 04c865a (runs/signoff-rel12.rst).
It rebuilt REL11's layouts file for file, so only its sign rows are listed;
its stage rows are REL11's.

RB1 and RB2 rebuilt the capture engine from the RTL with the rows per bank as
a parameter (runs/deep-rtl.rst). Their layouts equal REL12's once the macro
instance names are mapped back, so they have no rows of their own. D1 to
D3 are the deep-memory derivative ``capture_engine_deep`` at 8.695 ns, its
only grade: D1 the trial placement (runs/deep-trial.rst), D2 and D3 the flow
to the finished layout, D3 with the chains stitched again by clock leaf
(runs/deep-layout.rst). REL13 is release 3.0, ``make -j3 signoff THREADS=4`` and
``make -j3 release THREADS=4`` on a clean checkout of commit bd664d1
(runs/signoff-rel13.rst), whose layouts are RB1's, RB2's and D3's. Their working trees held the derivative's flow
settings before they were committed in f262f04.

REL14 is release 3.1, ``make -j3 signoff THREADS=4`` and ``make -j3 release
THREADS=4`` on a clean checkout of commit c01381a (runs/signoff-rel14.rst),
which built every layout again from the mended RTL (runs/reset-crossings.rst).
Its base rows come from the flow at 6.666 ns, its eco rows from each change's
own extraction at 8.695 ns, its deep final row from the derivative's flow at
8.695 ns, and its sign rows from sign-off at each configuration's period.

K0 to K20 are the clock tree stage's runs on release 3.1's RTL, recorded
with their own figures in clock-trees-3.2.rst and not in this table. REL15
is release 3.2, ``make -j3 signoff THREADS=4`` and ``make -j3 release
THREADS=4`` on a clean checkout of commit c1dfa8f (signoff-rel15.rst), whose
base is K20's layout with two more slew buffers from the route stage of
commit a23a73a. Its rows are made as REL14's. Its placement is REL14's, and
its derivative is REL14's layout file for file.

Records
-------

- first-synthesis.rst: cell counts by unit and the choice of six pattern
  comparators (P8, P6)
- ring-controller-region.rst: the ring controller moved from the south band
  to the west region
- scan-out-unknown.rst: the four-state reset check finds ``scan_out`` unknown
  in the placed netlist
- mutants.rst: the mutant runs and the tests that they called for
- first-route.rst: the first routed layouts, the channel fences and the
  read registers' reset
- read-chain-hierarchy.rst: the read chain kept inside the banks after the
  first whole sign-off
- signoff-run.rst: the whole sign-off of run REL2, by mode and corner
- hold-classes.rst: the hold loss by endpoint class and the repair by class
  (REL2, T7)
- signoff-rel3.rst: the whole sign-off of both revisions in run REL3
- worst-paths.rst: the worst setup and hold paths of release run REL10 at
  both grades, with what limits each
- eco-timing.rst: the derated revision's worst path and its repair (ECO1,
  ECO2, REL3)
- decap.rst: the kit's decap cells against the kit's Metal1 rules, beside
  every master of the design and in a routed base
- spares.rst: the base before and after the spare-cell islands (R10, S1),
  and the clock leaf that lost its gate
- polarity.rst: the three mappings of the polarity change onto spares and
  the metal-only change of run P1
- signoff-rel5.rst: the whole sign-off of all three revisions in run REL5,
  release 1.1, and its release bars
- trial-150.rst: the flow of release 1.1 at 150 MHz, the endpoints below
  zero by unit and the worst path of each family (T1), the flow's fixes (T2)
  and the clock trunks (T3)
- command-order.rst: the runs that send commands back to back at each
  grade's clock ratio
- trigger-out-hold.rst: the delay cell on ``trigger_out`` and its cause
- eco-equiv-gate.rst: why the derated revision's equivalence job passed on a
  lost clock gate, and the routed equivalence job
- fast-closure.rst: the flow's extraction against sign-off's, and the tapped
  net kept below Metal4 (F1 to F3)
- polarity-2.0.rst: the polarity change's mappings and routes on the 2.0
  base (P3 to P8)
- release-2.0.rst: release 2.0 against release 1.1, with clock insertion
  delay and skew by region
- signoff-rel10.rst: the whole sign-off of both grades and all three
  revisions in run REL10, release 2.0, and its release bars, with the four
  release runs before it that failed or were stopped (REL6 to REL9)
- eco-count.rst: the derated change's 197 added cells against sign-off's
  196, traced to one antenna diode
- power-2.0.rst: release 2.0's power at both grades by group, unit and held
  register, the baseline of release 2.1
- clock-gating.rst: the clock trees of the gated RTL, the gate copies and
  the trim at the clock ports (C1 to C12, T1 to T11)
- revisions-2.1.rst: the derated and polarity revisions rebuilt on the gated
  base, and what broke on the way
- release-2.1.rst: release 2.1 against release 2.0, power by group and unit
  at both grades, clock arrival and skew by region, size, routing and drop
- signoff-rel11.rst: the whole sign-off of both grades and all three
  revisions in run REL11, release 2.1, with the runs before it that were
  stopped
- signoff-rel12.rst: the whole sign-off and the release bars of both grades
  and all three revisions in run REL12, release 2.1
- deep-rtl.rst: the parameterized RTL's netlists and layouts against release
  2.1's (RB1, RB2)
- deep-trial.rst: the derivative's trial floorplan and the west strip's
  width (D1)
- deep-layout.rst: the derivative's layout runs, hold buffers by class, scan
  hold buffers by chain step and SRAM clock advance by pair (D2, D3)
- deep-bench.rst: the parameterized model and bench, the derivative's own
  cases and its SRAM model, against release 2.1's bench
- signoff-rel13.rst: the whole sign-off and the release bars of both levels,
  both grades and all three revisions in run REL13, release 3.0
- reset-crossings.rst: the mended stream reset, polarity load and sequencer
  end, their tests before and after, and the layouts built from the mended
  RTL
- signoff-rel14.rst: the whole sign-off and the release bars of both levels,
  both grades and all three revisions in run REL14, release 3.1
- stop-cutoff.rst: a ``STOP`` cut off by a host reset that takes effect
  after the fall, the bench's window of effect edges and its bad cases
- clock-trees-3.2.rst: release 3.1's area, 150 MHz setup and capture
  arrival traced to the clock tree stage, and the tree stage's runs that
  brought them back (K0 to K20)
- signoff-rel15.rst: the whole sign-off and the release bars of both levels,
  both grades and all three revisions in run REL15, release 3.2, with its
  first start, stopped on a test-mode net over the slew limit
