Cells added by the derated change (REL10)
=========================================

On the routed base of run REL10 the derated change report counts 197 cells
added, and sign-off's ``frozen`` check of ``capture_engine-eco`` counts 196.
The two lists were compared instance by instance. The change report's list
comes from ``final.def`` and ``eco.def``, and sign-off's from the netlists
``start.v`` and ``final.v`` that its ``frozen`` check writes from the base
``final.def`` and the signed-off derated layout. Apart from one cell the
two lists are the same, and so are the 66 removed cells. Neither count has a
cell resized or moved.

Cause
-----

The one cell is the antenna diode ``ANTENNA_3`` (``sg13g2_antennanp``) at
(927.36, 1254.96) um. The router's antenna repair in the derated stage
inserted it on ``net85640``, which the change added. That net runs from
``load_slew85644`` (``sg13g2_buf_2``, also added by the change), the buffer
behind the new flop ``ring_controller.stripe_disable[0]``, to six gate and
flop inputs.
The diode took the site of the base decap ``FILLER_329_1909``, and the stage
filled the rest of that site again.

The two counts class cells differently:

================  =====================================  =====================================
Figure            Change report                          Sign-off, ``frozen``
================  =====================================  =====================================
Compares          ``final.def`` with ``eco.def``         ``start.v`` with ``final.v``
Leaves out        LEF class ``CORE SPACER`` (fill and    cells without connected pins (fill
                  decap)                                 and decap), and cells whose Liberty
                                                         has no output and fewer than two
                                                         inputs
``ANTENNA_3``     counted (``CORE ANTENNACELL``)         left out (one input ``A``, no output)
Cells added       197                                    196
Cells removed     66                                     66
Resized, moved    0, 0                                   0, 0
================  =====================================  =====================================

The change report's own lines (``eco_changes.txt``)::

    Cells added: 197
    Cells removed: 66
    Cells resized: 0
    Cells moved: 0
    Added and moved: 197 (limit 250)
    ...
    Added cells
      ANTENNA_3 sg13g2_antennanp

Sign-off's ``frozen`` figures in ``report.json`` are ``cells_added`` 196,
``cells_removed`` 66, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 507. Its log does not list the cells, but the netlist that
it compares holds the diode beside the two of the base::

    sg13g2_antennanp ANTENNA_1 (.A(_2401_));
    sg13g2_antennanp ANTENNA_2 (.A(_3798_));
    sg13g2_antennanp ANTENNA_3 (.A(net85640));

A comparison of sign-off's two netlists by its own rule gives its figure
back::

    added with connected pins: 197, without antenna diodes: 196
    removed with connected pins: 66
    change report: 197 added, 0 of them not in the netlist list, 0 in the netlist list only
    in the change report, not in sign-off's count: [('ANTENNA_3', 'sg13g2_antennanp')]

Decision
--------

Both counts are kept, and ``eco/change_report.py`` is unchanged. The limit
of 250 cells added or moved bounds the change to the routed base, and the
diode is a placed cell like any other. It has its own diffusion, occupies a
site of the base and connects to a net of the change, so it changes the base
layers as much as an added gate does. The change report's 197 is therefore
the figure that is held to the limit. Sign-off's figure counts cells with a
logic function in the netlist, so it will read one lower for each antenna
diode that a change adds. When you compare the two, take the number of
``sg13g2_antennanp`` cells in the change report's added list as the
difference.

The change report was run again on the REL10 files (``final.def``,
``eco.def`` and ``eco.v`` of the base build) and gave the same counts and
lists as in REL10, with ``PASS``. Its bad cases were not run again, since
the script did not change.

Not checked
-----------

The rerouted nets differ too. Sign-off counts 507, and the derated stage's
route report gives 577 nets routed again. That difference was not traced.
