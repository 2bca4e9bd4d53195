Hold repair by endpoint class
=============================

Run REL2 repaired hold at global routing with a margin of 0.25 ns on every
endpoint. That took 5,557 hold buffers, left the routed design at 41,455
cells against 34,344 placed, and hung small hold buffers on the write-data
nets of the stripe 0 macros, whose pins then saw slews up to 2.333 ns against
their limit of 0.595 ns. Sign-off failed ``electrical`` on 18 ``A_DIN`` pins.

Cause
-----

``make hold-classes`` times the routed netlist of REL2 at the fast corner
twice, once with global route estimates and once with the sign-off
extraction, and sorts every endpoint into a class (plan, Hold margins). The
loss from the estimate to the extraction is small where it matters:

::

    Class    Endpoints  Worst slack  Loss p50  Loss p99  Loss max  Near max  Tree p99  Tree max  Hold buffers
    leaf     2414       +0.245       +0.005    +0.028    +0.092    +0.030    -0.001    -0.001    109
    cross    3973       +0.231       -0.001    +0.112    +0.186    +0.050    +0.121    +0.121    157
    scan     6295       +0.185       +0.006    +0.045    +0.200    +0.097    +0.010    +0.033    5326
    input    88         +0.184       +0.013    +0.131    +0.131    +0.095    -0.019    -0.019    51
    output   67         +0.223       +0.012    +0.089    +0.089    +0.089    +0.115    +0.115    37
    sram     912        +0.140       +0.034    +0.312    +0.557    +0.131    +0.019    +0.020    74
    removal  4287       +0.614       +0.093    +0.176    +0.253    -         +0.035    +0.040    0

The tree columns give the routed tree's share of the loss: how much later,
on the extracted wires, the capturing clock arrives against the launching
one than the estimate had it. The tree took up to 0.12 ns from cross-leaf and
output paths and nothing from paths within a leaf. The rest of the loss is in
the data wires, which can also give slack back.

Scan paths run flop to flop with almost no logic, so nearly every one of
them fell inside the blanket margin, and they took 5,326 of the buffers.
Their loss near a miss is under 0.1 ns. The largest SRAM losses sat on the
nets with the slow hold buffers, and placement estimates lost up to 0.64 ns on
cross-leaf paths, so hold repair after the tree was no help either.

Fix
---

- Hold is repaired only at global routing, each class with the margin that
  its loss near a miss calls for (0.05 ns for leaf paths up to 0.15 ns for
  SRAM inputs), while the other classes are kept out of the checks.
- Hold buffers on SRAM inputs are moved beside the pins.
- Leaf buffers of port registers more than 30 ps from the mean latency are
  hung on a tap nearer the mean (6 of 9 such leaves in run T7).
- Slew and load are repaired with 20% of each limit in hand, after
  placement and again after the tree, which moves clock gates towards their
  registers and once left an enable net at a slew of 3.3 ns.
- Neighbouring tied SRAM pins share a tie after global placement. Shared
  before it, the placer left a third of each channel empty and the read nets
  of those bits reached 236 fF against the macros' 64 fF.

Results
-------

Run T7 is the flow of commit 6287da8 from the synthesized frozen RTL,
timed by ``signoff run --only timing``. Its hold report by class, against the
sign-off extraction:

::

    Class    Endpoints  Worst slack  Loss p50  Loss p99  Loss max  Near max  Tree p99  Tree max  Hold buffers
    leaf     2084       +0.072       +0.005    +0.029    +0.073    +0.034    -0.001    -0.000    0
    cross    4079       +0.067       -0.029    +0.100    +0.183    +0.061    +0.041    +0.061    5
    scan     6295       +0.093       +0.004    +0.047    +0.265    +0.080    +0.017    +0.053    180
    input    312        +0.071       +0.007    +0.072    +0.090    +0.090    -0.011    -0.011    9
    output   67         +0.127       +0.014    +0.108    +0.108    +0.095    +0.037    +0.037    0
    sram     912        +0.125       +0.037    +0.305    +0.448    +0.118    +0.053    +0.053    25
    removal  4287       +0.569       +0.090    +0.181    +0.260    -         -0.008    +0.009    0

======================  ==========  ==========
Figure                  REL2        T7
======================  ==========  ==========
hold buffers            5,754       219
tie cells               2,800       731
routed cells            41,455      33,777
routed cell area        764,898     673,950
setup slack (sign-off)  +1.204 ns   +1.153 ns
hold slack (sign-off)   +0.159 ns   +0.070 ns
electrical              18 misses   none
======================  ==========  ==========

Hold buffers count every cell that repair named as one, 20 of them from the
setup repair of placement. Areas are in um2 of standard cells, fill left
out. No class missed hold at sign-off, the worst being +0.067 ns on a
cross-leaf path. Only the timing checks of sign-off were run on T7.
