Read chain kept in the banks
============================

The first whole sign-off (``make signoff`` at commit e1c5740, run REL) passed
setup in the flow's own report (+1.17 ns) but failed sign-off's slack and
electrical checks:

::

    FAIL  electrical   6 of 19 items passed
            fail slew/func/slow_1p08V_125C: 176 pins over; worst stripes[0].bank3.macro/A_DIN[34] 3.215 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 99 pins over; worst stripes[1].bank3.read_data[13]$_DFF_P_/Q 568.3 fF (at most 300)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.21405 ns (at least 0), stripes[0].bank0.read_data[52]$_DFF_P_/Q to ring_controller.read_data[52]$_DFF_PP0_/D

Synthesis optimised across the borders of the bank wrappers, so the OR of
the read chain did not stay in each bank. It became one tree of nor4 and
nand3 gates over all 768 read bits inside the ring controller, and every
bank's read register drove its bit across the field. The plan chains the OR
inside each channel so that a channel carries 64 read bits. Synthesis now
keeps the borders of ``sram_bank`` and ``stripe_select`` (commit b55d635), and
every port gets a buffer, the scan outputs behind their gate too
(commit 21f284c).

A second try added slew and load margins of 30% to the repair at placement.
It made things worse (13 pins over their slew limit, and a 0.23 ns setup miss
on a clock-gate enable), so the margins were taken out again.

=====================================  ============  ============  ============
Sign-off item, slow corner             REL           borders kept  final flow
=====================================  ============  ============  ============
setup WNS                              -0.214 ns     +1.242 ns     +1.204 ns
hold WNS                               (passed)      +0.113 ns     +0.159 ns
pins over slew limit                   176           5             18
pins over load limit                   99            0             0
ports without a buffer                 0             17            0
=====================================  ============  ============  ============

The last two columns are ``--only slack,electrical`` runs on scratch builds
of the working tree before each commit. The remaining slew misses are all on
``A_DIN`` pins of the macros in stripe 0, whose limit is the end of the
macro's input-slew table (0.595 ns at the slow corner). They stand in the
pending list.
