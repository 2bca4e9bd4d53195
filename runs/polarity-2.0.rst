The polarity change on the 2.0 base
===================================

The polarity change was redone on the release 2.0 RTL (eco/polarity/README.rst)
and mapped onto the spares of the 2.0 base. Six runs of ``make polarity-map
polarity-layout polarity-changes`` on the base of run F2 decided the mapping
and the layout stage.

P2: nets above Metal3
---------------------

The first mapping refused the change::

    spare-map: FAIL, the patched net _0105_ is carried only by base nets routed above the allowed layers:
        _0105_ (Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, 3 loads)

Bit 14 of the staged write data and its repeaters run on Metal4 and Metal5
over the whole west region, and every form of the change needs that bit. A
net that only gains a pin need not be routed again, so the mapping now taps
such a register output as a kept net, and refuses only a net above Metal3 that
loses a pin.

P3 to P7: routing a kept net
----------------------------

- P3 held the kept net's base wires as special wiring and routed the net
  anew on Metal1 to Metal3. The router left five cut shorts where its new
  vias met the held ones at the net's pins and three shorts between new nets
  and wires of the base that lie over a spare's pin, and took 522 s.
- P4 left the kept net's wires as ordinary wires. The router routes anew
  every net with a wire above its top layer, so it routed the kept net again
  on Metal2 and Metal3 alone, and the net's base wires above Metal3 were lost.
- P5, with the spares under base wires left out (below), routed with Metal5
  as the top layer instead. There was no violation, but new nets took Metal4
  and Metal5 too, and the change report found 166 shapes changed on Metal4 and
  40 on Metal5. The splice also stopped on a tie net that the change leaves
  with one pin; such a net now needs no route.
- P6 handed the router the kept net's wires above Metal3 as special wiring and
  its lower wires as ordinary ones, with Metal3 as the top layer. The router
  moved the lower wires, and the upper ones were left without a pin
  (``RCX-0571 Net _3612_ has metal that reaches no pin``). It also reported
  eleven area markers at the held vias, which the splice gives back to the
  net's wires, so the stage leaves such markers out.
- P7 gave the router the lower wires as fixed wiring, which it extends to
  the new pin and never moves (eco/polarity/hold_upper.py). It routed 56 nets
  with no violation, and the change report found Metal1 to Metal3, Via1 and
  Via2 alone changed.

Spares under base wires
-----------------------

The shorts of P3 lay on the output pins of ``spare_decoder_inv_1_2`` and
``spare_ring_inv_1_2``, under vertical Metal2 wires of other nets, which
leave no access to a pin narrower than the track spacing. The mapping now
counts a spare as used when a pin of it lies under a vertical Metal2 wire of
another net: 70 of the 450 spares of the 2.0 base. Among them are the XORs of
the trigger output's island, so the XOR of the change stands in the south
band's last island.

P7 and P8: timing of the bit's path
-----------------------------------

P7 missed 115 MHz by 0.038 ns on the bit's path to ``trigger_out``: the spare
flop drove 0.164 pF to the first south island at a slew of 1.04 ns. A spare
flop's first repeater now stands within 100 um, in its own island, and P8 met
+0.435 ns.

=========================  =======  =======  =======  =======  =======  =======
Figure                     P3       P4       P5       P6       P7       P8
=========================  =======  =======  =======  =======  =======  =======
spares used                26       26       27       27       27       28
nets routed again          55       55       54       54       54       56
routing violations         8        2        0        11       0        0
Metal4 and above           -        lost     changed  -        same     same
setup at 115 MHz (ns)      -        -        -        -        -0.038   +0.435
=========================  =======  =======  =======  =======  =======  =======

A dash marks a run that stopped before the figure. The release runs REL6 to
REL10 built the polarity layout of P8 again on clean checkouts, byte for byte
the same DEF (runs/signoff-rel10.rst).
