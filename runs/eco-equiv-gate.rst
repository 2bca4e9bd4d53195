Lost clock gate and the equivalence jobs
========================================

The equivalence job of the derated revision passed on a layout built from
the faulty base of run S1 (Spare cells in the base layout, section Findings)
because that layout no longer carried the fault. The functional patch of the
derated layout stage (``eco/patch.py``) compares every input pin of every
register with the synthesized patched netlist, clock pins included, and
drives each pin that differs from a copy of its synthesized cone. On a faulty
base it finds the flops below ``counters[2].counter.u_high_gate`` clocked from
the ungated tree, hangs them on the gate output again and removes the leaf
buffers that are left without loads. The job then compares a correct netlist
and passes. The base job (``make equiv``) reads the placed netlist, which is
written before the clock tree stage, so no job of the project read the routed
base. The equivalence checker refused every netlist that carried the fault,
with the settings of the job unchanged.

Cases
-----

``tests/cases/lost_clock_gate.py`` writes a copy of a netlist in which named
flops, by default ``counters[2].counter.limit_high[15:12]``, are clocked from
the clock input of their gate. It moves the clock pins of the flops, or with
``--leaf`` the input of their leaf buffers as the clock tree stage did.
``tests/cases/lost_clock_gate.tcl`` moves the leaf buffers in a layout
database, so that routing and the derated stage can run on a faulty base.

Runs
----

R11 runs the jobs of the team tools by hand on the netlists of release 1.1.
The derated job takes the patched RTL and the stages of the derated synthesis
as hints, as ``make eco-equiv`` does, and the base jobs take the RTL and a
synthesis of this tree at 8.69 ns. G6 and F6 are the flow of the tree of
2fda79c at its default capture period of 6.666 ns, with the make targets. F6
has the leaf buffers of those flops moved in the clock tree database
(``LOST_GATE_STAGE=cts``) and is routed and finished from there. The four
flops sit on two leaves in this layout, so 16 flops (``limit_high[15:0]``)
lose the gate. Checker time is wall time on four threads.

======  ==================  ========================  ==========  =======
Run     Netlist             Fault                     Verdict     Time
======  ==================  ========================  ==========  =======
R11     derated             none                      equal       5.6 s
R11     derated             four clock pins moved     difference  26.7 s
R11     derated             leaf buffer moved         difference  32.5 s
R11     routed base         none                      equal       4.2 s
R11     routed base         four clock pins moved     difference  51.0 s
R11     routed base         leaf buffer moved         difference  35.7 s
R11     placed base         none                      equal       4.8 s
R11     placed base         four clock pins moved     difference  58.7 s
G6      routed base         none                      equal       4.6 s
G6      derated             none                      equal       7.2 s
G6      routed base         two leaf buffers moved    difference  46.4 s
G6      derated             four clock pins moved     difference  93.8 s
F6      placed base         none, as in G6            equal       3.3 s
F6      derated             repaired by the patch     equal       6.6 s
F6      routed base         two leaf buffers moved    difference  47.4 s
======  ==================  ========================  ==========  =======

The placed netlists of G6 and F6 are the same file, byte for byte. On F6 the
functional patch reports::

    eco patch: 22993 endpoints compared, 119 changed, 3 new registers
    eco patch: 19 endpoints driven from copied logic

against 103 and 3 on G6. Its report lists the clock pins of
``counters[2].counter.limit_high[0]`` to ``[15]`` among the endpoints driven
from copied logic. In the derated netlist of F6 those flops are clocked from
``counters[2].counter._0002_``, the gate output, or from a buffer on it, and
both leaf buffers are gone. The patch did the same on the routed netlist of
release 1.1 with the four clock pins moved, where 107 endpoints changed
instead of 103.

Fix
---

The job on the routed base now runs with the base checks, and two bad cases
show that both jobs refuse a lost clock gate. A bad case passes only when the
checker proves a difference, because an undecided run says nothing about the
netlist. The recipes are described in the Team tools guide, section
Equivalence.

=========================  ==================================================  ==========================
Target                     Action                                              Runs with
=========================  ==================================================  ==========================
``make equiv-routed``      the base job on ``final.v``                         ``signoff-base``, ``release-base``
``make equiv-routed-bad``  the same job on ``final.v`` with the leaves moved,  ``signoff-base``, ``release-base``
                           which must end with a difference
``make eco-equiv-bad``     the derated job on ``eco.v`` with the four clock    ``eco-checks``
                           pins moved, which must end with a difference
=========================  ==================================================  ==========================

On the faulty base F6 the checks compare as follows:

==========================  ================  ==============================
Check on F6                 Before            After
==========================  ================  ==============================
``make equiv``              passes            passes
``make eco-equiv``          passes            passes
``make equiv-routed``       not in the flow   fails, and stops ``make signoff-base``
==========================  ================  ==============================

On G6 with four threads, ``make equiv-routed`` took 9 s and the two bad cases
took 2 minutes 24 seconds together, most of it in the checker (46 s and
94 s).
The functional patch still repairs a register clock without a warning, and
its report is the only place where such a repair shows.

Not checked
-----------

The faulty base of S1 and its derated layout no longer exist, so F6 rebuilds
the fault on this tree at 6.666 ns instead of the 8.69 ns of release 1.1. At
8.69 ns the derated stage could not run on a fresh base of this tree, because
the functional patch exceeded the recursion limit in a trial substitution that
fed ``command_decoder._0010_`` back into its own copy. That was not traced
further. The replay of the patch on release 1.1 read a connectivity list made
from ``final.v`` with every cell at the origin, so the gated net that it chose
is not the one a layout run would choose. Sign-off, ``make eco-changes`` and
the gate simulations were not run on F6.
