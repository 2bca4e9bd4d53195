First synthesis and the sizing parameter
========================================

The first synthesis of the whole RTL (tree of commit 3aa539a, eight pattern
comparators) gave 26,249 cells and 6,807 registers at the slow corner, and
the placed design held 35,697 cells. The planned size is 31,000 placed cells.

=====================  =========  ==================================
Unit                   Instances  Cells after synthesis (all copies)
=====================  =========  ==================================
stream_fifo            2          6,078
pattern_comparator     8          4,528
record_packer          1          3,445
sram_bank              12         2,064
trigger_counter        4          1,938
trigger_sequencer      1          1,754
top level              1          1,712
ring_controller        1          1,602
range_comparator       4          969
clock_gate             189        379
others                            1,780
=====================  =========  ==================================

The same flow with six comparators (build ``p6``, same tree) gave 24,540 cells
after synthesis and 33,118 after placement, so one comparator costs about
1,290 placed cells with its scan flops, clock gates and buffers. Six is the
lowest legal value and the nearest to 31,000, so ``PATTERNS`` is six
(commit 84361ef). The remaining excess is not in the comparators: the stream
FIFOs are 6,078 cells, the SRAMs' tied BIST pins take about 2,600 tie cells,
and repair adds about 3,200 buffers on the long channel nets.

========  ==================  ==================  ============================
PATTERNS  Synthesis (cells)   Placed (cells)      Placed setup WNS, capture_clk
========  ==================  ==================  ============================
8         26,249              35,697              +0.274 ns
6         24,540              33,118              +0.271 ns
========  ==================  ==================  ============================

Both placements were made with timing repair in the placement stage, which
was then not yet committed. The committed placement stage without repair
(commit 31e41d3, clean checkout) gave -0.545 ns on ``capture_clk``.
