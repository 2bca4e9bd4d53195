Bench of the deep-memory derivative
===================================

The reference model and the bench take the depth from one define,
``CAPTURE_ENGINE_DEEP``, which the derivative's design description gives its
bench. Without it they are the capture engine's: 1,536 lines, an 11-bit
post-trigger depth and revision 0x0001. With it the model has 3,072 lines,
1,024 rows per stripe, the 12-bit depth with its bit 11 in bit 15 of the ring
configuration and revision 0x0003, and the bench instantiates
``capture_engine_deep``.

Changes against release 2.1
---------------------------

``git diff 04c865a -- tb/`` shows only the depth and the derivative's cases:

=============================  =================================================
File                           Change
=============================  =================================================
``capture_model.sv``           rows, lines, revision and depth width from the
                               define; line packets with 12 address bits; a
                               memory test result that the bench can set
``capture_engine_tb.sv``       the derivative's top under the define; the depth
                               written with its bit 11 in bit 15 (bit 15 is 0
                               for every depth of the capture engine); the ring
                               and depth tests at the largest depth and at one
                               and two lines less than the ring; a watchdog that
                               scales with the rows; ``+test=deep``
``clock_gate_checks.sv``       the depth's width from the bound register
``command_order_tb.sv``        the derivative's top under the define
``sram_1024x64_model.sv``      new: the derivative's SRAM model, with a stuck
                               bit that the bench can switch on
``sram_model_compare_tb.sv``   new: that model against the kit's core model
=============================  =================================================

Every check of the capture engine's bench stands as it was. Its runs pass in
sign-off (``--only lock,design,bench,coverage,mutants`` of
``signoff/capture_engine.toml``, and ``lock,design,bench,coverage`` of the
fast grade), its workload prints the same cycle count as in release 2.1
(19,779), and its mutants are caught 28 of 30 and 20 of 20.

The derivative's cases
----------------------

Every run of the capture engine's bench runs on the derivative at 3,072 lines,
and ``+test=deep`` adds:

- read-back of 0x8000, 0xffff, 0x7800 and 0x0fff in the ring configuration;
- a depth of 2,047 across the wrap from line 3,071 to line 0, read back as a
  full ring;
- a depth of 2,048, which only bit 15 gives;
- a depth of 4,095, ended by the full ring after the trigger and read back as
  3,072 lines with the readout held back by the host, with its end count;
- each reset alone in mid-readout of the full ring and in mid-``MEMTEST``,
  with a command in the first host cycle after it ends;
- a whole ``MEMTEST`` with one bit stuck at one in row 700 of stripe 1,
  bank 2, which must report bit 6.

A depth of 3,071 runs in the depth test. The stuck bit lies in the
derivative's own SRAM model (``tb/sram_1024x64_model.sv``), which sign-off
uses through the derivative's ``[[macro]]`` entry, because the bench may not
reach inside the design. ``make sram-model-compare`` runs it against the
kit's core model over 50,000 random cycles of reads, writes, masks and
write-through with no difference, and ``make sram-model-compare-bad`` shows
the comparison failing on a copy with one read bit inverted.

The derivative's sign-off bench, run alone (``--only
lock,design,bench,coverage,mutants``), took these times per run:

==============  ========  ==============  ========
Run             Time (s)  Run             Time (s)
==============  ========  ==============  ========
deep            4.2       registers       2.9
ring            2.1       resets          2.1
depth           1.2       workload        0.8
random seed 2   0.6       random seed 1   0.5
gaps            0.3       sequencer       0.05
==============  ========  ==============  ========

All runs with the command order bench take 14.6 s. A whole ``MEMTEST`` takes
about 44,000 capture cycles. Lines are covered at 99.9% and branches at 97.9%,
and mutants are caught 28 of 30 and 20 of 20.

Misses and limits
-----------------

- Two mutants survive on both levels, within the bars, as in release 2.1:
  mutant 6, the SRAM read gate held open (``~rst_n`` stuck at 1 in its
  enable), which no port shows and which ``make clock-gate-checks-bad``
  catches outside sign-off, and mutant 10, the case match of
  ``check_valid == '0`` stuck at 0 in the logic of the memory test's step
  count.
- The stuck bit is tried at one place only: stuck at one, stripe 1, bank 2,
  row 700.
- The derivative's SRAM model is compared with the kit's core model, not with
  its wrapper module, whose functional form only passes the pins through.
