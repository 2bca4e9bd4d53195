Polarity change on spare cells
==============================

The polarity revision is made on the routed base of run S1 with its spare
cells and Metal1 to Metal3 alone (eco/polarity/README.rst gives the RTL
change). ``make polarity-map`` finds the changed logic, maps it onto spare
types and picks the spares, ``make polarity-layout`` rewires them and routes
the changed nets, and ``make polarity-changes`` compares the result with the
base. This record gives the three mappings that led to the one in use, and
the result of the last, run P1.

Mapping attempts
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 28 32 32

   * - Attempt
     - Result
     - Cause
     - Fix
   * - 1
     - refused on the routed base
     - The host reset stages copied the reset synchronizer's test-mode
       bypass, and ``test_mode`` has only its port net, routed on Metal4 and
       Metal5, because inputs under case analysis get no port buffer.
     - The two stages are spare scan flops, which the chains control, so
       the RTL patch builds them without a bypass.
   * - 2
     - 20 spares, with the polarity flop in the east strip (island
       ``trigger``)
     - The island nearest the median of the flop's pins lay in the east,
       where the decoder's nets are.
     - The new flops take the ring controller's island (``--island``), as
       review finding 15 asks.
   * - 3
     - The flop sits in the ring island, with 24 spares, and the write
       strobe comes from the decoder through four south-band repeaters and a
       NAND2 in ``south2``.
     - The base holds the write strobe ``cfg_write`` only as the decoder's
       own net, and the gate enable in the west includes the reset term.
     - The RTL enable is the configuration register's gate enable,
       qualified by the ring controller's reset, which the base holds 12 um
       from the island.

The third fix takes the capture reset as data, which lint reports
(SYNCASYNCNET); ``eco/polarity/lint.vlt`` waives that one message, because
the reset is released synchronously and its assertion drops the decoder's
write strobe at the same time.

Run P1
------

P1 is the layout stage of commit 012e452 on the base of run S1. The mapping
takes 20 spares:

=========  =====================================================  =================================
Island     Spares                                                 Function
=========  =====================================================  =================================
ring       3 SDFRBPQ_1, MUX2, NAND2, 2 NOR2, 2 INV                the bit with its enable, the two
                                                                  host reset stages, the OR reset
                                                                  and the read-back of bit 14
decoder    A21O, 2 NAND2, INV                                     revision bits 0 and 1
trigger    XOR2                                                   ``trigger_out`` XOR the bit
south3-6   6 BUF_8                                                the bit to the east, and the host
                                                                  reset to the ring island
=========  =====================================================  =================================

Four pins of the base move to the new logic: the port buffer of
``trigger_out``, the data inputs of ``reply_payload[1:0]`` in the decoder and
of ``cfg_read_data[14]`` in the ring controller. 45 nets are routed again, 17
of them new, and the others are taps, spare tie nets and the endpoints' old
nets, all of which the base had routed no higher than Metal3. The router,
with every other net held as special wiring, routed them in 4 s without a
violation. The change report ends with::

    Shapes changed by layer: Metal1 239, Metal2 755, Metal3 396, Via1 179, Via2 209
    Frozen layers: Metal4, Via3, Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged
    The change is metal-only: no cell added, removed or moved, and only Metal1 to Metal3, Via1 and Via2 changed.

The stage's own timing gave +0.775 ns of setup and +0.067 ns of hold at the
slow and fast corners. Sign-off of P1 passed every check but the record, which
had no row for the revision yet (it was run without ``--record``)::

    PASS  frozen       12 of 12 items passed, 218 s
    SIGNOFF FAIL capture_engine-polarity (not signed off): 31 passed; failed: record; not applicable: levels, faults

Its worst setup path is the new one, from the bit's flop through the six
repeaters and the XOR to ``trigger_out``, with +0.902 ns. The largest stages
are the port's delay cell from the base's hold repair (0.777 ns), the spare
flop (0.740 ns) and the XOR (0.358 ns). The equivalence proof of the changed
netlist, with each spare flop named after its register, ended ``EQUIVALENT``,
and all twelve bench runs of the revision passed on the changed netlist.

Not checked here: the kit's extra DRC rules and metal density, as in every
whole run of this block. The two host reset stages stay in their scan chain,
while the base keeps its synchronizers out of the chains. Sign-off's crossing
check passed with them in place.
