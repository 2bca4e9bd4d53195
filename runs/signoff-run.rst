Whole sign-off, run REL2
========================

Run REL2 is ``make signoff`` on a clean checkout of commit 21f284c, beside the
shared locked limits. It rebuilt every stage to the GDS, passed the project's
own checks (scan shift through all eight chains, four-state reset of the
synthesized and placed netlists, the 16.8-million-cycle overflow run,
overflow and SRAM pins by layer, clock skew and insertion delay), and ran the
whole sign-off:

::

    FAIL  electrical   13 of 19 items passed, 187 s
            fail slew/func/slow_1p08V_125C: 18 pins over; worst stripes[0].bank1.macro/A_DIN[13] 2.333 ns (at most 0.5952), stripes[0].bank3.macro/A_DIN[25] 1.781 ns (at most 0.5952)
    PASS  slack        36 of 36 items passed, 192 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  lvs          10 of 10 items passed, 1406 s
    SIGNOFF FAIL capture_engine-base (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The run failed rather than stayed open because the pending list was written
after it. The kit's extra DRC rules were left out (``[decks] extra_rules``),
as at a release of over 10,000 cells. The figures are in runs/signoff.csv,
which the run wrote with ``--record``.

Timing by mode and corner
-------------------------

Worst slack in ns over all path groups, with extracted parasitics, 5% OCV and
the uncertainty of each clock:

=====  ===============  ======  =====
Mode   Corner           Setup   Hold
=====  ===============  ======  =====
func   slow_1p08V_125C  +1.204  +0.382
func   typ_1p20V_25C    +2.617  +0.240
func   fast_1p32V_m40C  +3.152  +0.159
shift  slow_1p08V_125C  +2.415  +0.382
shift  typ_1p20V_25C    +3.192  +0.240
shift  fast_1p32V_m40C  +3.632  +0.159
=====  ===============  ======  =====

The first paths of the slow-corner reports:

::

    func setup, group asynchronous: capture_reset_synchronizer.second_stage -> record_packer.line_data[93], slack 2.1772
    shift setup, group path delay: readout_fifo.storage[12][53] -> readout_fifo.read_data[53], slack 2.4149
    shift hold, group capture_clk: ring_controller.request_data[25] -> stripes[0].bank0.macro, slack 0.3816

Other figures
-------------

===================================  =============
Figure                               Value
===================================  =============
placed cells (no fill)               41,455
logic cells                          22,758
utilization, routed                  56.1%
clock latency, slow corner           2.829 ns
clock skew                           0.234 ns
port skew                            0.109 ns
clock slew                           59.7 ps
power, workload run                  37.5 mW
static IR drop, worst rail           0.085% (1.02 mV)
wire length                          4.89 m
===================================  =============

Power and IR drop come from the workload run without cell delays, so glitch
power is left out, and the SRAMs' power from their typical Liberty.

What failed and why
-------------------

Eighteen ``A_DIN`` pins of the macros in stripe 0 are over the slew limit
that their Liberty sets (0.595 ns at the slow corner, the end of the input
slew table). Global routing's hold repair inserted 5,557 buffers to reach a
0.25 ns margin on every endpoint, and warned that buffers beside the
write-data nets could put six macro inputs over their slew limit. That margin
covers the hold that the input ports lose once the tree is routed, and it is
applied to every endpoint rather than to the port paths alone. Restricting
the margin to the port paths, and keeping the write-data nets out of hold
repair, is the next change to try. It also takes most of the 5,557 buffers
out of the cell count.
