Derated revision timing
=======================

The first layout of the stripe-disable change (run ECO1, the stage of commit
9dbecbc on the routed base of 21f284c) passed sign-off with setup at only
+0.064 ns, against +1.204 ns on the base.

Cause
-----

The worst path ran from ``ring_controller.write_pointer[2]`` to
``ring_controller.state[1]`` through two new gates of the line compare,
``eco_187`` and ``eco_197``. The stage placed each new cell at the mean
position of the cells it connects to. The new gates that read the field and
the write data were drawn 370 to 450 um east, towards the channels and the
decoder, so the path ran out and back. ``stripe_disable`` and
``memory_test_busy`` did not set it: the paths through them kept +1.57 ns and
+1.15 ns.

The stage's own timing also read the path as +0.353 ns, because its
extraction left out the 12% of extra capacitance that sign-off gives the slow
corner.

Fix
---

- A new cell that has neighbours in its own unit is placed among them alone.
  The new gates of the ring controller then sit within about 130 um of the
  logic they join.
- The repairs aim for the base's setup slack, measured by the stage before the
  change, with the corners timed at sign-off's capacitance factors (1.12 slow,
  0.88 fast). With the first rule alone setup came to +0.744 ns and
  ``memory_test_busy``, about 1.1 mm of wire from a ``buf_2``, set the worst
  path. The repairs buffered it with a ``buf_16`` at the decoder and a
  ``buf_8`` at stripe 2, and buffered the ``stripe_disable`` nets too.

Results on the base of 21f284c
------------------------------

Sign-off figures at the slow corner, where run ECO2 is the stage of commit
dc58455 on the same base:

====================================  ===========  ========  ========
Figure                                Base (REL2)  ECO1      ECO2
====================================  ===========  ========  ========
setup, worst (ns)                     +1.204       +0.064    +1.203
setup, worst path of the change (ns)  -            +0.064    +1.240
setup through ``memory_test_busy``    -            +1.154    +1.705
hold, worst over corners (ns)         +0.159       +0.160    +0.160
cells added, removed, moved           -            137/38/0  173/38/0
====================================  ===========  ========  ========

The path figures of the change are OpenSTA queries on sign-off's database and
parasitics. ECO2 was run twice and gave the same DEF both times.

Results on the base of run REL3
-------------------------------

On the routed base of run REL3 (commit 91690d7) the stage added 147 cells,
removed 38 and moved or resized none (``make eco-changes``). The three new
flops hang on the two clock leaves of the configuration register and sit in
chain 4. Sign-off gave setup +1.017 ns and hold +0.070 ns, against +1.153 ns
and +0.070 ns on the base.

The worst setup path of the derated layout runs from
``ring_controller.write_pointer[2]`` to ``ring_controller.capture_open``
through the new compare of the write pointer with the last line of the
enabled stripes (``eco_81`` to ``eco_205``). Its largest stage is a repeater
of the base, ``load_slew78365`` (``sg13g2_buf_1``), which drives 0.243 pF in the
derated layout and takes 1.19 ns at the slow corner. The method keeps every cell
of the base as it is, so the stage cannot size it up. ``memory_test_busy``
and ``stripe_disable`` no longer set the worst path.

============================  ==========  ===========
Figure (sign-off, REL3)       Base        Derated
============================  ==========  ===========
setup, worst (ns)             +1.153      +1.017
hold, worst (ns)              +0.070      +0.070
routed cells                  33,777      33,886
cell area (um2)               673,950     675,323
cells added, removed, moved   -           147/38/0
============================  ==========  ===========
