Power of release 2.0 by group, unit and held register
=====================================================

Release 2.0 draws 52.3 mW at 150 MHz and 41.6 mW at 115 MHz in the workload
at the typical corner, against goals of 40.0 and 32.0 mW. This record breaks
both figures down for run REL10 (``make -j3 signoff THREADS=4`` on a clean
checkout of commit 3705404, release 2.0), from its sign-off folders of the
fast grade (``capture_engine_fast``, 150 MHz) and the standard grade
(``capture_engine-base``, 115 MHz). Both grades are signed off on one layout,
so the cells are the same and only the clock and the activity differ.

Running the breakdown
---------------------

``make power-report`` reads the sign-off folder in ``POWER_RUN`` (by default
``build/signoff/capture_engine_fast``) and writes
``build/capture_engine/power_report.rst``. The script reads the power table,
the activity and ``report.json`` of the folder, and the routed netlist in its
``layout/final.v`` unless you give ``POWER_NETLIST``. It traces the clock pin
of every register, clock gate and SRAM back to its port through the netlist,
so it knows the clock of each register and whether a gate lies on the way.
It stops with ``power_report: FAIL`` when a file is missing, a row of the
power table or the activity cannot be parsed, the netlist and the power table
name other cells, a clock pin reaches no port, a register's output has no
line in the activity, or the groups differ from ``power_mw`` by more than
0.1 mW. The tables below combine the output of::

    python3 scripts/power_report.py <REL10 sign-off folder> --held-rows 12

for the two grades, which took about 3 s each. The groups add to
``power_mw`` of both folders to within 0.001 mW (52.305 and 41.592 mW). The derated and polarity
folders of REL10 pass the same checks (41.672 and 41.598 mW).

Power by group
--------------

Figures are in mW. The estimate is that of the capture engine architecture
(Release 2.1, Where the power goes), at 150 MHz.

==================================  =========  ====================  =======  ======  =======  ======
Group                               Instances  Estimate (cells, mW)  150 MHz  Share   115 MHz  Share
==================================  =========  ====================  =======  ======  =======  ======
Registers                           6,941      6,941, 30.0           30.03    57.4%   23.53    56.6%
Clock tree buffers                  1,568      1,568, 16.9           16.90    32.3%   13.24    31.8%
Logic, repair and hold buffers      26,696     25,944, 3.4           3.40     6.5%    3.06     7.4%
SRAM macros                         12         12, 1.0               1.03     2.0%    1.01     2.4%
Spare cells                         574        71 flops, 0.5         0.45     0.9%    0.35     0.8%
Clock gates                         169        169, 0.4              0.38     0.7%    0.29     0.7%
Fill, decap, antenna and tie cells  168,648    not listed            0.11     0.2%    0.11     0.3%
----------------------------------  ---------  --------------------  -------  ------  -------  ------
Total                               204,608    52.2                  52.30    100.0%  41.59    100.0%
==================================  =========  ====================  =======  ======  =======  ======

Registers are the sequential cells other than spares. Clock tree buffers are
the buffers and inverters between a clock port and the clock pins of
registers, clock gates and SRAMs. The netlist trace finds exactly the 1,568
cells that the tree builder named (``clkbuf_`` and the ``sram_clock_`` taps).
Internal power is 29.57 of the 30.03 mW of the registers at 150 MHz, and
8.33 of the 16.90 mW of the tree.

Four rows match the estimate to its rounding. Three do not:

- Logic, repair and hold buffers: the power matches (3.40 mW), but the
  breakdown counts 26,696 cells against 25,944. The row holds every cell of
  the 36,104 routed cells without spares that no other row takes, ties and
  antenna diodes apart. Where the 752 cells were counted in the estimate was
  not traced.
- Spare cells: the estimate counts the 71 spare flops, and the breakdown
  counts all 574 spare cells with their ties. The other 503 are tied off and
  draw under 0.001 mW, so the power agrees (0.45 mW, 0.5 mW to one place).
- Fill, decap, antenna and tie cells are not in the estimate. Their 0.11 mW
  is the leakage of the decap cells, and it is why the estimate's rows add
  to 52.2 mW and not to 52.3 mW.

Power by unit
-------------

A unit is the first level of the instance name. Cells outside every unit (the
clock tree, repair buffers, spares and top-level logic) are counted as top,
and fill and decap cells are left out, so the totals fall 0.11 mW short of
the groups.

=================================  ======  =========  =======  =========  =======  =========
Unit                               Cells   Registers  150 MHz  registers  115 MHz  registers
=================================  ======  =========  =======  =========  =======  =========
top                                11,620  0          19.31    0.00       15.36    0.00
readout_fifo                       5,046   1,138      6.75     6.39       5.38     5.07
record_packer                      3,638   687        4.87     4.51       3.81     3.48
ring_controller                    1,440   429        2.91     2.78       2.26     2.14
stripes[1]                         868     260        2.23     1.74       1.81     1.34
stripes[2]                         873     260        2.23     1.72       1.80     1.33
stripes[0]                         759     260        2.19     1.71       1.78     1.32
command_fifo                       1,297   329        1.53     1.53       1.45     1.45
trigger_sequencer                  1,842   728        1.31     1.15       1.01     0.88
sample_input                       349     196        1.29     1.28       1.00     0.99
record_builder                     518     121        0.84     0.81       0.65     0.63
counters[1]                        642     148        0.55     0.54       0.42     0.42
counters[0]                        626     148        0.55     0.54       0.42     0.42
counters[2]                        641     148        0.55     0.54       0.42     0.42
counters[3]                        635     148        0.55     0.54       0.42     0.42
readout_engine                     255     64         0.42     0.41       0.32     0.31
command_decoder                    298     63         0.40     0.40       0.31     0.31
memory_test                        220     55         0.36     0.35       0.28     0.27
patterns[1]                        640     237        0.33     0.29       0.25     0.23
patterns[0]                        648     237        0.33     0.29       0.25     0.23
patterns[2]                        639     237        0.33     0.29       0.25     0.23
patterns[5]                        642     237        0.33     0.29       0.25     0.22
patterns[3]                        644     237        0.33     0.29       0.25     0.22
patterns[4]                        638     237        0.33     0.29       0.25     0.22
config_stage                       129     49         0.32     0.32       0.24     0.24
ranges[0]                          283     70         0.25     0.23       0.19     0.18
ranges[2]                          279     70         0.25     0.23       0.19     0.18
ranges[3]                          283     70         0.25     0.23       0.19     0.18
ranges[1]                          288     70         0.25     0.23       0.19     0.18
capture_stream_reset_synchronizer  2       2          0.02     0.02       0.01     0.01
capture_reset_synchronizer         3       2          0.02     0.02       0.01     0.01
trigger_output                     2       2          0.01     0.01       0.01     0.01
host_stream_reset_synchronizer     3       2          0.01     0.01       0.01     0.01
---------------------------------  ------  ---------  -------  ---------  -------  ---------
Total                              36,690  6,941      52.19    30.03      41.48    23.53
=================================  ======  =========  =======  =========  =======  =========

Held registers
--------------

A register is clocked on every edge when its clock pin reaches the port
through buffers and inverters alone. It counts as held when its output
changes in fewer than one cycle in twenty of its own clock, that is, when the
toggle rate of its Q pin is below 0.05 times the clock frequency. The
frequency is half the rate on the clock port's line of the activity (3.00034e8
toggles per second for ``capture_clk`` at 150 MHz). The same 4,833 of the
6,941 registers are clocked on every edge at both grades.

=========================  ==========  ==========
Registers                  150 MHz     115 MHz
=========================  ==========  ==========
clocked on every edge      4,833       4,833
their power                30.01 mW    23.52 mW
held among them            4,073       3,804
power of the held ones     24.78 mW    18.06 mW
behind a clock gate        2,108       2,108
their power                0.02 mW     0.02 mW
=========================  ==========  ==========

The largest groups at 150 MHz, with the bus index removed and the mean
changes per cycle of a flop:

================  ===============  ===========  =====  =====  =================
Unit              Register         Clock        Flops  Power  Changes per cycle
================  ===============  ===========  =====  =====  =================
readout_fifo      storage          capture_clk  1,024  5.68   0.0077
record_packer     line_data        capture_clk  256    1.62   0.0295
ring_controller   request_data     capture_clk  256    1.61   0.0295
command_fifo      storage          host_clk     256    1.09   0.0000
record_packer     open_line        capture_clk  125    0.83   0.0159
stripes[1]        bank2.read_data  capture_clk  64     0.43   0.0155
stripes[1]        bank0.read_data  capture_clk  64     0.43   0.0149
stripes[1]        bank1.read_data  capture_clk  64     0.43   0.0136
stripes[2]        bank2.read_data  capture_clk  64     0.43   0.0157
stripes[2]        bank1.read_data  capture_clk  64     0.42   0.0137
stripes[2]        bank0.read_data  capture_clk  64     0.42   0.0149
stripes[1]        bank3.read_data  capture_clk  64     0.42   0.0104
285 other groups                                1,708  10.96
----------------  ---------------  -----------  -----  -----  -----------------
Total             297 groups                    4,073  24.78
================  ===============  ===========  =====  =====  =================

And at 115 MHz:

================  ===============  ===========  =====  =====  =================
Unit              Register         Clock        Flops  Power  Changes per cycle
================  ===============  ===========  =====  =====  =================
readout_fifo      storage          capture_clk  1,024  4.41   0.0092
command_fifo      storage          host_clk     256    1.09   0.0000
record_packer     line_data        capture_clk  148    0.73   0.0223
ring_controller   request_data     capture_clk  148    0.72   0.0223
record_packer     open_line        capture_clk  110    0.56   0.0139
stripes[1]        bank2.read_data  capture_clk  64     0.33   0.0185
stripes[2]        bank2.read_data  capture_clk  64     0.33   0.0188
stripes[1]        bank3.read_data  capture_clk  64     0.33   0.0124
stripes[0]        bank2.read_data  capture_clk  64     0.33   0.0183
stripes[2]        bank3.read_data  capture_clk  64     0.32   0.0121
stripes[0]        bank3.read_data  capture_clk  64     0.32   0.0120
stripes[1]        bank1.read_data  capture_clk  62     0.32   0.0151
272 other groups                                1,672  8.28
----------------  ---------------  -----------  -----  -----  -----------------
Total             284 groups                    3,804  18.06
================  ===============  ===========  =====  =====  =================

What the figures show
---------------------

Registers and the clock tree draw 46.9 of the 52.3 mW at 150 MHz and 36.8 of
the 41.6 mW at 115 MHz. Nearly all of it is drawn by the clock itself, at
the registers' clock pins and in the cells and wires of the tree, so it
follows the clock and not the data. The 2,108 registers
behind the existing clock gates draw 0.02 mW, and the 4,833 clocked on every
edge draw the rest. Of these, 4,073 change in fewer than one cycle in twenty
and draw 24.78 mW, 47% of the fast grade's power.

The held power sits in a few groups. The readout FIFO's storage, the packer's
line and open line, the ring controller's write staging and the command
FIFO's storage hold 1,917 flops and 10.83 mW at 150 MHz, and the twelve SRAM
read registers another 768 flops and 5.08 mW. These are the groups that the
estimate names, and together they are 64% of the held power. The leaf buffers
of the tree that clock them are not counted here and would fall with them.

At 115 MHz the same workload takes fewer capture cycles (19,779 against
23,625 in the bench), so each register changes in a larger share of them and
269 fewer fall below one cycle in twenty, mostly in the packer and the write
staging. The command FIFO's storage is clocked by ``host_clk`` at 100 MHz at
both grades, so its 1.09 mW does not change with the grade.

Checks
------

``make power-report-bad`` links the files of a sign-off folder into three
copies under ``build/capture_engine/power_report_bad`` and breaks one file in
each. On the fast grade's folder of REL10 it gave::

    power-report-bad: missing: power_report: FAIL, missing power table .../missing/power/instances.tsv
    power-report-bad: garbled: power_report: FAIL, unparsed row at .../garbled/power/instances.tsv:170810: expected six fields: ...
    power-report-bad: unheld: power_report: FAIL, no activity line for capture_reset_synchronizer.first_stage$_DFF_PN0_.Q, the output of a register
    power-report-bad: PASS, every broken copy is refused

With a stand-in that always passes, the target stops at its first case
(``power-report-bad: FAIL, the missing case passed``). A power figure raised
by 0.2 mW in a copy of ``report.json`` was refused (``the groups add to
52.305 mW, and report.json gives 52.505 mW``), as was the derated revision's
netlist read against the fast grade's power table.

Not checked
-----------

- The activity comes from a workload run without cell delays, so it has no
  glitches, and the switching power of the logic is low by an amount that
  was not measured.
- The held test uses each register's mean rate over the whole workload. A
  register that is busy in bursts and idle otherwise counts as held.
- The saving of gating each group, less the gate, its enable logic and the
  change to the tree, is not estimated here.
