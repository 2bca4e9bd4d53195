Parameterized RTL against release 2.1
=====================================

The rows per bank became a parameter of the capture engine (``ROWS``, 512 or
1,024) so that the same RTL builds ``capture_engine_deep``. Run RB1 rebuilt the
capture engine's base from synthesis to the finished layout and its base views
at commit 41e087e (``make finish views-base BUILD=build/p1 THREADS=4``), and
compared every file with release 2.1's build of run REL12 (commit 04c865a).

The only difference in the synthesized netlist is the name of the twelve macro
instances. Each bank now selects its macro in a generate block named
``memory``, so ``stripes[s].bank{b}.macro`` became
``stripes[s].bank{b}.memory.macro``. Two flow scripts took a bank's path from
its macro's by dropping the last name, and the floorplan's channel fences and
the clock tree's read-register taps then found no cells. Both now take the
path up to the bank (commit 41e087e).

With the macro names mapped back, every layout file of run RB1 equals release
2.1's:

==========  ====================  ==========================  =================
File        Lines that differ     MD5 with names mapped back  MD5 of REL12
==========  ====================  ==========================  =================
synth.v     12                    e19ad50c                    e19ad50c
place.def   2,263                 34afe350                    34afe350
cts.def     2,265                 8902227c                    8902227c
grt.def     2,266                 9551b6a1                    9551b6a1
final.def   2,266                 453608c2                    453608c2
final.v     12                    207c1e98                    207c1e98
==========  ====================  ==========================  =================

The DEF lines that differ are the macro components and the pins of the nets
that reach them. The base views that run RB1 built (LEF and Liberty at the
slow, typical and fast corners) equal the committed views/base byte for byte.

The derated and polarity RTL patches were rebased onto the parameterized RTL
hunk for hunk. Both apply without fuzz or offset, and the patched copies
synthesize to release 2.1's netlists of the two revisions, again with the
macro names mapped back (``make eco-synth`` and ``make polarity-synth`` in
their own build folders).

Run RB2 rebuilt the base, the derated change and the polarity change in the
default build folder (``make eco-layout polarity-layout THREADS=4`` at commit
57d51bc, with the floorplan stage's west region written for a level without a
south band extension). With the macro names mapped back, its files equal
release 2.1's:

============  ===========================  =================
File          MD5 with names mapped back   MD5 of REL12
============  ===========================  =================
final.def     453608c2                     453608c2
eco.def       c7842c78                     c7842c78
eco.v         5b7244a1                     5b7244a1
polarity.def  f1f09010                     f1f09010
polarity.v    79515be3                     79515be3
============  ===========================  =================

The polarity change was mapped again onto the rebuilt base's spares and came
out as in release 2.1.

So the base is rebuilt with the new names, and the derated change, the
polarity change's spare mapping and all four sign-off configurations are run
again on it, with their methods and limits unchanged. The full sign-off of the
release records the result.
