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
bit's flop with a data stage, two reset stages, an OR and an XOR, and renames
no register of the base.

Changes
-------

=====================  ===========================================================
Module                 Change
=====================  ===========================================================
``ring_controller``    registers bit 14 of a write of 0x002 with its strobe
                       (``polarity_data``), holds the bit in a new flop,
                       ``trigger_polarity``, with its own reset and the
                       registered write strobe (``config_write``) as enable, and
                       returns it in bit 14 of a read of 0x002
``capture_engine``     takes ``host_rst_n`` into the capture domain through two
                       stages (``capture_host_reset_first``,
                       ``capture_host_reset_n``), ORs it with the synchronized
                       capture reset into the reset of the bit, and drives
                       ``trigger_out`` as the output register of
                       ``trigger_output`` XOR the bit
``command_decoder``    returns 0x0002 for the revision register
=====================  ===========================================================

A few details are not obvious from the specification:

- The new flop is not placed behind the clock gate of the configuration
  register. That gate is held open during a capture reset, and a flop behind
  it that the capture reset does not clear would load in every cycle of the
  reset. The flop therefore runs on the free-running capture clock with the
  registered write strobe of 0x002 as its enable, which the capture reset
  clears. Its data comes from ``polarity_data``, which registers bit 14 with
  the same strobe, because the configuration bus of release 2.0 moves as one
  word and a register loads the data that travelled with its own strobe. The
  bit therefore loads at the edge at which ``post_depth`` loads.
- The reset of the bit is the OR of two synchronized resets on the same
  clock. Synthesis warns that it can pulse when one releases at the edge at
  which the other port is asserted. The interface leaves exactly that case
  open (the bit may be cleared or kept), so the warning is expected.
- The two host reset stages are built from spare scan flops, which stay in
  their scan chains, so scan controls them and they need no test-mode bypass.
  The reset synchronizers of the base keep their bypass, because they are
  kept out of the chains. The spare flops have other names than the
  registers, so ``registers.txt`` lists which spare holds which register for
  the equivalence job.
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
``+test=polarity_random +seed=1``). A ``#`` starts a comment. Both copies name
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
                                nets routed again and the layers changed
``make polarity-changes-bad``   shows the report refusing a shifted Metal4 wire
                                and a moved fill cell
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

Results
-------

Synthesis of both copies of the release 2.0 RTL at the slow corner, with six
pattern comparators and the fast grade's capture period (``make synth`` and
``make polarity-synth``): the patched copy has 26,421 cells against the
base's 26,384, and four registers more than the base's 6,941, ``ring_controller.trigger_polarity``,
``ring_controller.polarity_data`` and the two host reset stages, and
``trigger_out`` is driven by a ``sg13g2_xor2_1``. Lint adds no warning.

The bench of the revision adds the runs of ``runs.txt`` to the nine base
runs, and the patch ``tb.patch`` updates the reference model (write mask of
0x002, read-back of bit 14, revision 0x0002 and the pin's level). Every run
passes on the patched RTL at 8.695 and 6.666 ns, and the base RTL fails five
of them.

The same patch holds bit 14 of 0x002 at zero in every write of the command
order bench, which sign-off runs as an extra bench of the revision with the
patched model (runs/command-order.rst). Its seven runs pass on the patched
RTL when run by hand in the simulator.
