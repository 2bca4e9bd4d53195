Stripe-disable revision
=======================

The derated revision of the capture engine is sold with one failed stripe.
Bits 13:11 of the ring configuration register (0x002) disable stripes 0 to 2,
the ring then runs over the enabled stripes only, and ``ARM`` with every
stripe disabled is refused with error 4. The behaviour is specified in the
capture engine interface, section "Derated revision".

The base RTL in ``rtl/`` is frozen and is never edited for this revision.
The change is kept as a unified diff, ``rtl.patch``, which is applied to a
copy of the RTL and then carried into the routed base layout as an
engineering change. For that reason it touches as little logic as it can and
renames no register of the base.

Changes
-------

======================  ==========================================================
Module                  Change
======================  ==========================================================
``ring_controller``     holds the field in three new flops (``stripe_disable``)
                        behind the clock gate of the configuration register,
                        returns it in bits 13:11 of a read, and empties the
                        ring when a write changes it
``line_sequence``       takes the field and gives the first line, the next
                        line and the last line over the enabled stripes
``stripe_select``       never selects a disabled stripe outside the memory test
``command_decoder``     refuses ``ARM`` with all three stripes disabled, and
                        drives ``memory_test_busy`` while ``MEMTEST`` runs
``capture_engine``      connects ``stripe_disable`` and ``memory_test_busy``
======================  ==========================================================

The ring controller still derives the wrap, the full ring after the trigger
and the end of a readout from ``line_sequence`` and from pointer equality, so
rings of 512, 1,024 and 1,536 lines all work the same way.

A few details are not obvious from the specification:

- A write that changes the field must leave the write pointer on the first
  line of the new field, or a following ``READOUT`` would not find the ring
  empty. The write sequence therefore takes the field from the write data
  while the register is written, and the pointer moves at the same edge as
  the field. No extra flop is needed.
- ``memory_test_busy`` is the decoder's wait state for ``MEMTEST``. It covers
  every request of the test, including the last read, which is still in the
  request register one cycle after the test has left its last phase. It is
  used instead of the memory test's own state so that ``memory_test`` stays
  untouched.
- ``ARM`` while armed still gives error 3, because the lower code wins. The
  field cannot change while armed, so the two cases never meet.
- The read-data flops for bits 13:11 of the ring controller exist in the base
  netlist with their inputs tied low. The change only connects them.

For the layout change, note that ``memory_test_busy`` runs from the decoder
in the east strip to the three stripe selects in the channels, and
``stripe_disable`` from the ring controller in the west region to the
channels and to the decoder. Both are long nets and will need buffers. The
three new flops need the same scan swap as every other flop and a place in
one of the capture-domain chains.

Building
--------

The targets below are defined in ``eco.mk``, which the root Makefile
includes. Their output goes to ``build/eco``.

==================  ==========================================================
Target              Action
==================  ==========================================================
``make eco-rtl``    copies ``rtl/`` to ``build/eco/rtl`` and applies the
                    patch there, failing on a rejected hunk, an offset or fuzz
``make eco-lint``   lints the base and the patched copy with Verilator
                    (``-Wall``, with the kit's cell and SRAM models) and fails
                    on any warning that the patched copy adds
``make eco-synth``  synthesizes the patched copy into ``build/eco/synth``
``make eco-bench``  runs the base testbench on the patched copy with the
                    field held at zero
==================  ==========================================================

You can apply the patch by hand in the same way, from the repository root::

    cp -r rtl build/eco/rtl
    patch -p1 -d build/eco --fuzz=0 < eco/rtl.patch

Never apply it to ``rtl/`` itself. To change the patch, edit a patched copy
and write the diff again against an unpatched copy, with the paths of both
starting at ``a/rtl`` and ``b/rtl`` so that ``-p1`` still applies. The title
line at the top of the file is skipped by ``patch``.

The base testbench writes ones to bits 13:11 of 0x002 and expects them to
read back as zero. On the derated revision those bits are the field, so
``make eco-bench`` runs a copy of the bench that masks them out of every write
to that register. With the field at zero the patched design must then pass
every run of the base bench. The function of the field itself is checked by
the testbench of the derated revision.

Results
-------

Synthesis of both copies at the slow corner, with six pattern comparators
(``make synth`` and ``make eco-synth``):

==============  ===========  ===========  ==========
Figure          Base         Derated      Difference
==============  ===========  ===========  ==========
Cells           24,540       24,595       +55
Registers       6,341        6,344        +3
Area (um2)      2,284,527.8  2,285,242.7  +714.9
==============  ===========  ===========  ==========

The three new registers are ``ring_controller.stripe_disable[2:0]``, and
every register name of the base is found in the derated netlist. By unit,
``ring_controller`` grows by 59 cells and ``command_decoder`` by 3, while the
other units move by up to 47 cells either way because synthesis places logic
near their borders differently. The line sequences and stripe selects are
counted within their parents. The worst path is in the trigger counters in
both netlists and does not touch the change.

Lint adds no warning. Both copies give the same seven warnings of the base
RTL (five unconnected output pins, the unused ``scan_in`` and unused bits of
``cfg_write_data``, which narrow from 15:11 to 15:14).

The bench runs on the patched copy give these results:

=================================  ====================  ========================
Bench                              Runs passed           Note
=================================  ====================  ========================
base bench, unchanged              8 of 9                ``registers`` fails
base bench, field held at zero     9 of 9                13 of 13 items
=================================  ====================  ========================

The ``registers`` run fails as the specification requires. It reads 0x002
after writing 0xffff and sees the field::

    fail run/test=registers: BENCH FAIL registers at 15778.700 ns: readout word 395 expected 22002000000007ff seen 2200200000003fff

With the field held at zero, the figures match the base exactly
(``bench_cycles=19742``, trigger latency 4, one record per cycle).
