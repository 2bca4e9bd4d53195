Trigger-polarity revision
=========================

The polarity revision of the capture engine is for chips whose trigger pad
needs an active-low trigger. Bit 14 of the ring configuration register
(0x002) inverts ``trigger_out``, and the revision register reads 0x0002. The
behaviour is specified in the capture engine interface, section "Polarity
revision".

As for the derated revision, ``rtl/`` is never edited. The change is kept as
a unified diff, ``rtl.patch``, which is applied to a copy of the RTL and then
made on the routed base layout with spare cells and metal alone. It adds the
bit's flop with a data stage and a strobe stage, two reset stages, two ORs
and an XOR, and renames no register of the base.

Changes
-------

=====================  ===========================================================
Module                 Change
=====================  ===========================================================
``ring_controller``    registers bit 14 of a write of 0x002 (``polarity_data``)
                       and its strobe (``polarity_write``), holds the bit in a
                       new flop, ``trigger_polarity``, with ``polarity_write``
                       as enable, all three on the bit's own reset, and
                       returns it in bit 14 of a read of 0x002
``capture_engine``     resets two capture-domain stages
                       (``polarity_reset_first``, ``polarity_reset_second``)
                       while ``capture_rst_n`` and ``host_rst_n`` are both low,
                       ORs their output with the synchronized capture reset
                       into the reset of the bit, and drives ``trigger_out``
                       as the output register of ``trigger_output`` XOR the
                       bit
``command_decoder``    returns 0x0002 for the revision register
=====================  ===========================================================

A few details are not obvious from the specification:

- The new flops are not placed behind the clock gate of the configuration
  register. That gate is held open during a capture reset, and a flop behind
  it that the capture reset does not clear would load in every cycle of the
  reset. The bit therefore runs on the free-running capture clock with its
  own registered write strobe as enable, and its data comes from
  ``polarity_data``, which registers bit 14 with the same strobe, so the bit
  loads at the edge at which ``post_depth`` loads. The strobe and the data
  take the staged bus, which a capture reset clears only at a capture edge,
  and sit on the bit's reset. ``config_write`` and ``config_data`` would not
  do, because a capture reset clears them at once, and a bit loading from
  them while they clear could take a wrong level or go metastable.
- The bit is reset by the overlap of the two reset ports, not by the resets
  that each domain sees. A capture reset stays asserted inside the block
  until the second capture edge after ``capture_rst_n`` rises, so in release
  2.0, whose bit reset was the OR of the two synchronized resets, the bit was
  cleared whenever one port fell within about two capture cycles of the
  other's release. The stages are asserted together with the overlap and
  released at the second capture edge after it ends.
- The two stages are spare scan flops, which stay in their scan chains, while
  the reset synchronizers of the base are kept out of the chains and bypassed
  in test mode. A shift through the stages must not reach the bit, so its
  reset is the stages' output ORed with the synchronized capture reset, which
  test mode bypasses to ``capture_rst_n`` and shift holds high. In functional
  mode the OR changes nothing, because the overlap of the ports always lies
  within the capture reset. The spare flops have other names than the
  registers, so ``registers.txt`` lists which spare holds which register for
  the equivalence job.
- Synthesis warns that the bit's reset, an OR of two flops on one clock, can
  pulse when one rises at the edge at which the other falls. Both fall only
  when a port is asserted, and a pulse needs ``capture_rst_n`` to fall at the
  edge at which the stages release. The stages release only after both ports
  were low together, which has cleared the bit and held it in reset up to
  that edge, so the pulse changes nothing and the warning is expected.
- The XOR sits after the output register, so ``trigger_out`` keeps its idle
  level while the register is in reset. The pin is no longer driven straight
  from a flop, and the bit is a second start point of its output path. The bit
  changes only while the engine is idle.
- The base RTL leaves bits 15:11 of ``cfg_write_data`` unused in the ring
  controller, and the patch leaves 15 and 13:11. Lint names the bits, so ``polarity-lint`` takes the bit
  lists out of the messages before it compares them.
- The reset check of ``tests/xcheck`` reads the revision register and expects
  0x0001. ``polarity-xcheck`` runs a copy of that bench that expects 0x0002,
  and fails if the line it changes is no longer found.

Building
--------

The targets below are defined in ``polarity.mk``, which the root Makefile
includes. Their output goes to ``build/polarity``.

==========================  ==================================================
Target                      Action
==========================  ==================================================
``make polarity-rtl``       copies ``rtl/`` to ``build/polarity/rtl`` and
                            applies the patch, failing on a rejected hunk, an
                            offset or fuzz
``make polarity-lint``      lints the base and the patched copy and fails on
                            any warning that the patch adds
``make polarity-synth``     synthesizes the patched copy into
                            ``build/polarity/synth``
``make polarity-tb``        copies ``tb/`` to ``build/polarity/tb`` and
                            applies ``tb.patch`` in the same way
``make polarity-design``    writes the design description of the revision to
                            ``build/polarity/design.json`` and
                            ``eco/polarity/design.json``
``make polarity-bench``     runs the sign-off bench runs on the patched RTL
                            and bench, as ``capture_engine-polarity``
==========================  ==================================================

The design description lists the base bench runs and the runs of
``runs.txt``, one run per line, each written as its plusargs (for example
``+test=polarity_random +seed=1``). It leaves out the base runs that
``eco/design.py`` names as the base's own, because sign-off takes twelve runs
at most. A ``#`` starts a comment. Both copies name
the patched sources in ``build/polarity``, so they are written by make and
never committed.

These targets make the change on the routed base layout, from
``layout.mk`` and ``map.mk``:

==============================  ==============================================
Target                          Action
==============================  ==============================================
``make polarity-map``           finds the changed logic, maps it onto spare
                                types and picks the spares, into
                                ``polarity_change.json`` in ``BUILD``
``make polarity-map-bad``       shows the mapping failing with every spare flop
                                withheld
``make polarity-layout``        rewires the spares, routes only the changed
                                nets on Metal1 to Metal3 and writes
                                ``polarity.def``, ``.odb``, ``.v`` and ``.gds``
``make polarity-changes``       reports the spares used by type and island, the
                                nets routed again, the layers changed and the
                                setup slack from the bit to ``trigger_out``
``make polarity-changes-bad``   shows the report refusing a shifted Metal4
                                wire, a moved fill cell, a timing report
                                without the path from the bit to the pin and
                                one in which that path has 0.5 ns more output
                                delay
==============================  ==============================================

These targets check the changed layout netlist, ``polarity.v`` in ``BUILD``
(``build/capture_engine`` by default), which the layout stage writes:

==========================  ==================================================
Target                      Action
==========================  ==================================================
``make polarity-equiv``     proves ``polarity.v`` equal to the patched RTL
``make polarity-gatesim``   runs every run of the polarity bench on
                            ``polarity.v`` from an all-X start
``make polarity-scan-sim``  traces the eight scan chains of ``polarity.v`` and
                            shifts through them
``make polarity-xcheck``    resets the synthesized patched copy and
                            ``polarity.v`` from X
``make polarity-checks``    runs the layout targets named in
                            ``POLARITY_LAYOUT_CHECKS`` and the targets above
==========================  ==================================================

The change report takes the setup path from the bit's spare flop to
``trigger_out`` from the timing report that the layout stage writes
(``polarity_timing.txt``), and fails when the report holds no such path or
its slack is negative. The output delay of 4.8 ns and the setup uncertainty
of 0.261 ns leave 3.634 ns of the 8.695 ns period. The report splits the
slack into that budget, the delay from the flop's clock pin to the pin, and
the clock arrival at the output's capture less that at the flop. Note that
the stage's report lists only the three worst setup endpoints of each clock,
so the check fails once three other endpoints of ``capture_clk`` are worse.

Reset bench
-----------

The reset bench (``tb/polarity_reset_tb.sv``) drives the ports of the
patched RTL with ``capture_clk`` at 8.695 ns and ``host_clk`` at 10 ns. Every
run resets both domains, writes 0x4258 to 0x002 (bit 14 and a post-trigger
depth of 600 lines) and reads it back, and then asserts the resets of the
run. A reset is released 0.1 ns after a rising edge of its own clock, as a
reset flop would release it. ``trigger_out`` must be high from the write's
ack on, and low from the moment that both ports are low. The pin is judged
at every change and at every falling edge of ``capture_clk``.

============================  ==================================================
Run                           Resets
============================  ==================================================
``capture_then_host_1``       ``host_rst_n`` falls one capture cycle after
                              ``capture_rst_n`` is released
``capture_then_host_2``       the same, two capture cycles after
``host_then_capture_1``       ``capture_rst_n`` falls one capture cycle after
                              ``host_rst_n`` is released
``host_then_capture_2``       the same, two capture cycles after
``host_alone``                ``host_rst_n`` alone, 50 capture cycles after a
                              capture reset
``both_together``             both fall together, the bit must clear and 0x002
                              read 0x0000, then the bit is written again
``capture_then_host_window``  ``host_rst_n`` falls 0.25 to 2.5 capture cycles
                              after ``capture_rst_n`` is released, in steps of
                              a quarter cycle
============================  ==================================================

Every run but ``both_together`` ends with a read of 0x002, which must return
0x4000, because the capture reset clears the depth and keeps the bit.
``make polarity-reset-bench`` (``tests/polarity_reset.mk``) runs them all on
the copy of ``polarity-rtl`` and fails if any fails. ``make polarity-reset-bench-bad`` applies the change
of release 2.0 (``tests/cases/polarity_reset_overlap.patch``) to a copy of
``rtl/`` and requires the one-cycle runs and the window to fail on it with a
low ``trigger_out``.

Results
-------

Synthesis of both copies of the release 2.0 RTL at the slow corner, with six
pattern comparators and the fast grade's capture period (``make synth`` and
``make polarity-synth``): the patched copy of release 2.0 had 26,421 cells
against the base's 26,384, and four registers more than the base's 6,941,
``ring_controller.trigger_polarity``, ``ring_controller.polarity_data`` and
the two reset stages, and ``trigger_out`` is driven by a ``sg13g2_xor2_1``.
With the bit reset by the overlap of the ports, the patched copy of the same
RTL has 26,422 cells and the same 6,945 registers. Lint adds no warning.

The bench of the revision adds the runs of ``runs.txt`` to the nine base
runs, and the patch ``tb.patch`` updates the reference model (write mask of
0x002, read-back of bit 14, revision 0x0002 and the pin's level). Every run
passes on the patched RTL at 8.695 and 6.666 ns, and the base RTL fails five
of them.

The same patch holds bit 14 of 0x002 at zero in every write of the command
order bench, which sign-off runs as an extra bench of the revision with the
patched model (runs/command-order.rst). Its seven runs pass on the patched
RTL when run by hand in the simulator.

On the change of release 2.0 the reset bench fails three of its seven runs,
and passes them all with the bit reset by the overlap of the ports:

============================  ==================  ==================
Run                           Release 2.0         Overlap of ports
============================  ==================  ==================
``capture_then_host_1``       bit lost            pass
``capture_then_host_2``       pass                pass
``host_then_capture_1``       bit lost            pass
``host_then_capture_2``       pass                pass
``host_alone``                pass                pass
``both_together``             pass                pass
``capture_then_host_window``  bit lost at 0.25    pass
                              to 1.75 cycles
============================  ==================  ==================

On release 2.0, ``trigger_out`` falls at the moment that the second port
falls, for example::

    BENCH FAIL capture_then_host_1 at 592.670 ns: trigger_out 0 where 1 is expected, with capture_rst_n 1 (last fall 527.447 ns, last rise 583.965 ns), host_rst_n 0 (last fall 592.660 ns, last rise 83.800 ns)

The two-cycle runs pass on release 2.0 in the simulator only because its
synchronized capture reset rises without delay at the second edge, 0.1 ns
before ``host_rst_n`` falls. In the layout that reset reaches the bit through
the clock tree and the capture reset tree, more than 2 ns after the edge at
the clock port, so the two-cycle runs are expected to lose the bit there as
well. They were not simulated with cell delays. The changed netlists of both
layouts, run without delays, give the same results as the RTL.

The change was made again on the routed base of release 2.0 (run REL10)
with the overlap of the ports, in a build folder of its own. The mapping took
28 spares. Four flops of the ring controller's island hold the bit, its data
stage and the two reset stages, and its fifth flop stays free. A NOR in the
south band joins the two ports, and its output reaches the island through a
repeater and an inverter of the band. The ring controller's island has no
NAND2 left, so one gate of the data stage's enable lies in the south band. ``polarity-checks`` passed: the mapping's bad case, the
change report and its four bad cases, the equivalence proof, all twelve
bench runs on ``polarity.v``, the scan shift and the reset from X. The
bit-to-pin figures of the change report are these:

=================================  ============  ================
Figure (ns)                        Release 2.0   Overlap of ports
=================================  ============  ================
Left by the output delay           3.634         3.634
Flop clock pin to ``trigger_out``  2.899         2.906
Clock, capture less launch         -0.300        -0.291
Setup slack                        +0.435        +0.437
=================================  ============  ================

The path runs from the flop through five ``sg13g2_buf_8`` repeaters, four of
them in the south band, to the XOR at the band's east end. Its slack is the
worst setup slack of ``capture_clk`` in both layouts, and 0.3 ns of the
budget goes to the flop's clock arriving later than the output's.
