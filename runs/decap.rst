Decap cells and Metal1 rule M1.b
================================

The finishing stage closes the rows with fill cells only, because the kit's
decap cells were held to break Metal1 rule M1.b (space or notch at least
0.18 um). No run had shown such a fault. Two cases now put the kit's
``sg13g2_decap_4`` and ``sg13g2_decap_8`` against the kit's own KLayout deck,
and neither finds a fault at any abutment of a decap cell.

Abutments
---------

``make decap-drc`` writes a small layout of 874 cells in 129 rows of
alternating N and FS orientation. Each of the 56 masters of the routed
design (``sg13g2_antennanp`` among them), the four fill cells and both decap
cells stands once alone, once between two ``decap_4`` and once between two ``decap_8``, in
an N row and in an FS row, so every master meets each decap cell on its left
and on its right edge. The layout is streamed with the kit's cell GDS and
checked by the main deck without the density rules, which need a whole die.
A control pair of two ``decap_4``, the second pushed 0.10 um into the first,
must fail M1.b, so the run shows that the rule was checked. The run takes
about 40 seconds on 4 threads.

::

    Violated rules are : {'M1.b', 'Act.b'}
    Total DRC Run time: 36.30 seconds (including execution, analysis, and reporting)
    decap_report: 4 markers, 377 segments
    decap_report: control pair flagged as it must be: Act.b 2, M1.b 2
    decap_report: 376 segments with 496 decap joints, 0 segments flagged, 0 markers outside the segments

The only markers are the control pair's. Its two M1.b markers lie at
(6.59, 488.86) to (6.75, 489.575) um and (6.59, 490.86) to (6.75, 492.2) um,
where the two cells overlap.

Cause
-----

A decap cell's only Metal1 is its two supply rails and the fingers that join
them to the capacitor gates and diffusion, and the fingers stay 0.13 um inside
both side edges of ``decap_4`` and 0.175 um and 0.155 um inside the left and
right edges of ``decap_8``. Every cell of the kit keeps its Metal1 away from
its side edges too, by 0.105 um at least (pin ``A`` of ``sg13g2_and2_1``), so
two abutting cells leave at least 0.235 um of Metal1 space beside a decap
cell. That is more than M1.b asks, and more than the 0.22 um that M1.e asks
beside wide lines. The gaps below, measured on the kit's cell GDS, are the
smallest x distances across each joint, between the Metal1 of the two cells
outside the rails.

=====================  ==============  ==============  ==============  ==============  ======
Neighbour              decap_4 left    decap_4 right   decap_8 left    decap_8 right   Result
=====================  ==============  ==============  ==============  ==============  ======
``sg13g2_dfrbpq_1``    0.340 um        0.380 um        0.365 um        0.425 um        clean
``sg13g2_sdfrbpq_1``   0.425 um        0.360 um        0.450 um        0.405 um        clean
``sg13g2_a22oi_1``     0.300 um        0.290 um        0.325 um        0.335 um        clean
``sg13g2_inv_1``       0.440 um        0.485 um        0.465 um        0.530 um        clean
``sg13g2_buf_1``       0.345 um        0.450 um        0.370 um        0.495 um        clean
``sg13g2_buf_2``       0.280 um        0.270 um        0.305 um        0.315 um        clean
``sg13g2_o21ai_1``     0.260 um        0.440 um        0.285 um        0.485 um        clean
``sg13g2_and2_1``      0.235 um        0.255 um        0.260 um        0.300 um        clean
``sg13g2_nand2_1``     0.450 um        0.450 um        0.475 um        0.495 um        clean
``sg13g2_xor2_1``      0.330 um        0.260 um        0.355 um        0.305 um        clean
``sg13g2_tiehi``       0.265 um        0.465 um        0.290 um        0.510 um        clean
``sg13g2_tielo``       0.445 um        0.465 um        0.470 um        0.510 um        clean
``sg13g2_antennanp``   0.510 um        0.520 um        0.535 um        0.565 um        clean
``sg13g2_decap_4``     0.260 um        0.260 um        0.285 um        0.305 um        clean
``sg13g2_decap_8``     0.305 um        0.285 um        0.330 um        0.330 um        clean
fill cells             rails only      rails only      rails only      rails only      clean
decap cell alone                                                                       clean
=====================  ==============  ==============  ==============  ==============  ======

"decap_4 left" means the decap cell on the neighbour's left. The result
column holds for every rule of the main deck and for both orientations of
the row. The other 43 masters of the design, listed in the case script, are
clean as well.

Routed layout
-------------

``make decap-drc-routed`` fills the gaps of a routed base layout
(``route.def`` of ``make route``, or the file named by ``DECAP_ROUTED_DEF``)
with decap first and closes each gap with the two narrowest fill cells. The
placer fills a gap with the widest master that fits, so ``sg13g2_fill_8`` and
``sg13g2_fill_4`` are left out of that list, or they would take most of the
sites that ``decap_8`` can take. The same control pair is placed in the die
corner. The target runs the Metal1 rules alone by default, and the whole main
deck with ``DECAP_ROUTED_RULES="--mp=4 --disable_extra_rules --no_density"``.

====================  =====================  =====================
Cells in the gaps     Fill only (finish)     Decap first
====================  =====================  =====================
``sg13g2_decap_8``    0                      143,432
``sg13g2_decap_4``    0                      9,123
``sg13g2_fill_8``     124,197                0
``sg13g2_fill_4``     10,635                 0
``sg13g2_fill_2``     11,388                 9,767
``sg13g2_fill_1``     11,946                 10,788
Sites held by decap   0                      1,040,516 of 1,070,838
====================  =====================  =====================

Both columns fill the same routed layout, of 34,206 cells and macros before
fill. Decap then covers 97% of the empty sites, about 1.89 mm2. With the whole main deck, which took 31 minutes on 4
threads, no marker touches a decap cell:

::

    Violated rules are : {'M1.b', 'Act.b', 'metal1_pin_Offgrid'}
    Total DRC Run time: 1888.22 seconds (including execution, analysis, and reporting)
    routed_markers: 121488 Via1 landings, the closest 0.130 um inside a side edge of its cell (xor2_1 252), such as (30.965, 936.180)
    routed_markers: control pair flagged as it must be: Act.b 2, M1.b 2
    rule                  count  decap             other cells
    metal1_pin_Offgrid    12288  no decap          RM_IHPSG13_1P_512x64_c2_bm_bist
    routed_markers: 0 of 12288 markers outside the control touch a decap cell

The router has no Metal1 tracks (its report gives Metal1 a capacity of 0),
so the only Metal1 that it adds is the landing of each Via1 on a pin. Every
landing stays at least 0.130 um inside the side edges of its cell, which
leaves 0.26 um or more to the Metal1 of a decap cell beside it.

The 12,288 ``metal1_pin_Offgrid`` markers are 1,024 in each of the twelve
SRAMs, on the macro's own Metal1 pin shapes (the first at
(2798.889, 1366.200) um). The kit's SRAM stream alone gives the same 1,024
markers in the offgrid table. They have nothing to do with decap, and
sign-off does not see them because it checks the SRAMs as black boxes.

The target's default, the Metal1 rules alone, took 5 minutes 42 seconds on
the same layout and flagged the control pair only:

::

    Violated rules are : {'M1.b'}
    Total DRC Run time: 322.38 seconds (including execution, analysis, and reporting)
    routed_markers: control pair flagged as it must be: M1.b 2
    routed_markers: 0 of 0 markers outside the control touch a decap cell

Conclusion
----------

M1.b allows both decap cells in every arrangement that the block can hold:
beside every master of the design, beside each other and beside fill, in N
and FS rows, and among the routed Via1 landings. The finishing stage can
place decap first by closing the rows with
``filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}``,
which the placer fills widest first, so the wider fill cells must stay out of
the list. The derated revision's change treats decap as fill, because both
are of class ``CORE SPACER``, so the same list would serve it.

Not checked
-----------

- The density rules, which the small case cannot meet, and which sign-off
  does not check on the block either. Decap cells add Metal1, Activ and
  GatPoly, so they raise those densities.
- The kit's extra rules and the antenna rules, in both cases.
- LVS, timing and IR drop of a layout with decap, the decap cells' leakage,
  and the whole sign-off of such a layout. The decap cells are MOS
  capacitors between VDD and VSS and would appear in the netlist that the
  layout writes, as the fill cells do.
- The derated revision's change on the routed base, which removes and adds
  cells in sites that decap would then hold.
