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
                        loads them from three more (bits 13:11 of
                        ``config_data``) that register the write data with its
                        strobe, returns the field in bits 13:11 of a read, and
                        empties the ring when a write changes it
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
- The configuration bus of release 2.0 reaches the ring controller one stage
  after the decoder, and the ring controller registers the strobe and the data
  of 0x002 once more before the gated register loads. The field travels with
  that strobe, so it loads at the edge at which ``post_depth`` loads, three
  edges after the decoder's strobe. The decoder replies to a write only after
  that edge, so an ``ARM`` sent right behind a write of the field is decided on
  the new field.

For the layout change, note that ``memory_test_busy`` runs from the decoder
in the east strip to the three stripe selects in the channels, and
``stripe_disable`` from the ring controller in the west region to the
channels and to the decoder. Both are long nets and need buffers. The six
new flops need the same scan swap as every other flop and a place in one of
the capture-domain chains.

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

Synthesis of both copies of the release 2.0 RTL at the slow corner, with six
pattern comparators and the fast grade's capture period (``make synth`` and
``make eco-synth``):

==============  ===========  ===========  ==========
Figure          Base         Derated      Difference
==============  ===========  ===========  ==========
Cells           26,384       26,532       +148
Registers       6,941        6,947        +6
==============  ===========  ===========  ==========

The six new registers are ``ring_controller.stripe_disable[2:0]`` and
``ring_controller.config_data[13:11]``, and every register name of the base
is found in the derated netlist. Lint adds no warning: both copies give the
seven warnings of the base RTL.

The base bench passes every run on the patched copy with the field held at
zero (``make eco-bench``, 13 of 13 items), and the derated bench passes all
its runs (16 of 16 items), at 8.695 ns and at 6.666 ns.
Sign-off also runs the command order bench on the revision, unchanged but
with the derated model, whose write mask and read-back of 0x002 hold the
field; its seven runs pass on the patched RTL when run by hand in the
simulator (runs/command-order.rst).

Layout change
-------------

``flow/eco.tcl`` carries the change into the routed base layout
(``final.odb``) as a scripted stage. ``patch.py`` compares the routed
connectivity with the synthesized netlist of the patched copy and lists the
cells to remove and add, the new nets and the pins to connect. The stage then
places the new cells among the cells they connect to, legalizes them with every
cell of the base locked, repairs timing on the new cells and the nets they
touch, and routes only those nets again. Macros, pins, the clock tree and the
power grid are never changed, and no cell of the base is resized or moved.

Four rules keep the new logic as fast and as clean as the base:

- A new cell that has neighbours in its own unit is placed among them alone.
  ``stripe_disable`` and the write data leave the ring controller for the
  channels and the decoder, and without this rule they pull the new gates of
  the ring controller away from the line compare that they join.
- The repairs aim for the setup slack of the base, which the stage measures
  before it changes anything. Each corner is timed with the capacitance factor
  of sign-off (1.12 at the slow corner and 0.88 at the fast corner), so the
  repairs see long nets such as ``memory_test_busy`` as sign-off does and
  buffer them.
- A new bit of a register that the base already holds, such as
  ``config_data[13:11]`` of the ring configuration word, is placed beside that
  register's other bits and takes its clock leaf there. In release run REL7
  these three bits took their place from the middle of all capture registers
  and hung on a leaf about 700 um away, whose slew at the typical corner was
  164 ps against the limit of 150 ps.
- The stage repairs slew and load of the new nets with the base's margin of
  20% before it repairs timing, and again in each round of repair until no
  electrical violation is left. In the same run a new gate drove
  ``stripes[1].bank1.macro/A_MEN`` at its slew limit of 0.60 ns.

Targets
~~~~~~~

These targets work on the base layout in ``BUILD`` (``build/capture_engine``
by default) and write their results there. The stage reads the synthesized
patched copy from ``build/eco/synth``.

=========================  =====================================================
Target                     Action
=========================  =====================================================
``make eco-layout``        runs the stage on ``final.odb`` and writes
                           ``eco.odb``, ``eco.def``, ``eco.v`` and ``eco.gds``
``make eco-changes``       compares ``eco.def`` with ``final.def`` and writes
                           ``eco_changes.txt``
``make eco-changes-bad``   shows that the comparison refuses two bad inputs
``make eco-equiv``         proves ``eco.v`` equal to the patched RTL
``make eco-gatesim``       runs every run of the derated bench on ``eco.v``
``make eco-scan-sim``      traces the eight scan chains of ``eco.v`` and shifts
                           through them
``make eco-xcheck``        resets the synthesized patched copy and ``eco.v``
                           from X
``make eco-signoff``       runs the targets above, writes the design
                           description of the revision, builds its views
                           (``make views-eco``), then runs the whole sign-off
                           with ``-D revision=eco``
=========================  =====================================================

``make signoff`` runs ``eco-signoff`` together with the sign-off of the base
revision, and ``make release`` checks the release bars of both revisions.

To work in a folder of your own, give both folders on the command line and
keep make from building the base again, for example::

    make eco-layout eco-changes BUILD=build/mine/capture_engine ECO_BUILD=build/mine/eco \
        -o build/mine/capture_engine/final.odb -o build/mine/capture_engine/final.def \
        -o build/mine/eco/synth/synth.v

The folder must hold ``final.odb`` and ``final.def`` of the base, and
``ECO_BUILD`` the patched copy, its bench and its synthesis. ``eco-signoff``
reads the files named in ``signoff/revision_eco.toml``, so it runs in the
default folders only.

``eco-gatesim`` simulates ``eco.v`` with the kit's cell and SRAM models from
an all-X start, as ``make xcheck`` does, once for each run that
``design.py`` lists (nine of the base bench and three of the field). The bench
exits with code 0 even when it fails, so a run passes only when its log holds
``BENCH PASS`` and no ``BENCH FAIL``. ``eco-scan-sim`` and ``eco-xcheck`` are
the checks of ``tests/`` on the changed netlist, and write to ``eco_scan`` and
``eco_xcheck``.

Change report
~~~~~~~~~~~~~

``change_report.py`` reads the components and the net connections of both
DEF files, classes the cells by the kit's LEF and leaves fill cells out,
because the stage fills the rows again around the new cells. A cell is
resized when its name stays and its master changes, and moved when its name
stays and its place or orientation changes. The report fails when any of
these rules is broken:

====================  =========================================================
Check                 Rule
====================  =========================================================
size                  at most 250 cells added and moved together
new flops             exactly six new flops, named
                      ``ring_controller.stripe_disable*`` and
                      ``ring_controller.config_data[13:11]``
clock tree            no clock net is new or has another driver, and each new
                      flop hangs on a clock net of the base whose driver is
                      unchanged; the ``stripe_disable`` flops on one that
                      clocks flops of the gated ring configuration register
                      (``post_depth``, ``close_trigger_line``) in the base
scan                  each new flop lies on one of the capture-domain chains
                      0 to 6 of ``eco.v``, and the chain tracer of
                      ``tests/scan`` finds no fault
====================  =========================================================

``make eco-changes-bad`` runs the report twice and requires both runs to
fail. The first takes the real layout with a limit of 10 cells. The second
takes a copy of ``eco.def`` in which the clock buffer
``clkbuf_leaf_0_ring_controller__0001_`` has moved by one site, which the
report must count as one moved cell and as a changed driver of the new flops'
clock net.

Results
~~~~~~~

The figures below compare two runs of the stage on the routed base of run
REL2, built from the flow of commit 21f284c. ECO1 is the stage of commit
9dbecbc, and ECO2 is the stage with the first two rules above. Both read the same
synthesized patched copy. Slack is from the sign-off timing at the slow
corner in functional mode, hold is the worst over all corners, and the path
figures were taken with OpenSTA on the database and parasitics that sign-off
wrote.

=======================================  ============  ========  ========
Figure                                   Base (REL2)   ECO1      ECO2
=======================================  ============  ========  ========
Setup slack, worst path (ns)             +1.204        +0.064    +1.203
Setup slack, worst path of the change    \-            +0.064    +1.240
Setup slack through memory_test_busy     \-            +1.154    +1.705
Hold slack, worst (ns)                   +0.159        +0.160    +0.160
Removal slack, fast corner (ns)          +0.642        +0.367    +0.411
Cells added                              \-            137       173
Cells removed                            \-            38        38
Cells resized or moved                   \-            0         0
=======================================  ============  ========  ========

In ECO1 the worst path ran from ``ring_controller.write_pointer[2]`` through
the new line compare to ``ring_controller.state[1]``. The new gates of the
compare had been placed up to 450 um east of the base cells they join,
between the line compare and the far loads of ``stripe_disable`` and the write
data, so the path went east and back::

         5  112.1117    1.0469    0.9579    7.2921 v ring_controller._1180_/Y (sg13g2_nand2_1)
         1   38.7431    0.6194    0.8739    8.1660 ^ ring_controller.eco_187/Y (sg13g2_a21oi_1)
         2   43.9927    0.6053    0.5903    9.0708 ^ ring_controller.eco_197/Y (sg13g2_a22oi_1)
                                            0.0637   slack (MET)

The stage itself had reported +0.353 ns on the same layout, because it timed
the wires with the nominal capacitance of the extraction rules.

With the placement rule alone, the new cells of the ring controller moved
within about 130 um of the line compare and setup rose to +0.744 ns. The worst
path then ran through ``memory_test_busy``, from ``command_decoder.state[1]``
over about 1.1 mm to the select of stripe 2 and on to
``stripes[1].bank1.macro/A_WEN``, with a ``sg13g2_buf_2`` driving 180 fF. Timing the repairs with the corner factors had them buffer
that net with a ``sg13g2_buf_16`` at the decoder and a ``sg13g2_buf_8`` at
stripe 2. In ECO2 the worst path is the base's own, from
``command_decoder.command[24]`` to a pattern comparator, and the worst path
of the change ends at ``ring_controller.state[1]`` with +1.240 ns. With the
corner factors, the stage reports +1.074 ns for the changed layout, the same
as for the base.

The ECO2 layout passes ``eco-changes`` (173 added, 38 removed, none resized or
moved), ``eco-changes-bad``, ``eco-equiv``, ``eco-gatesim`` (12 of 12 runs),
``eco-scan-sim`` (chain 4 holds 853 flops with the three new ones at positions
728 to 730) and ``eco-xcheck`` (926 samples and no fault on both netlists).
Run on the base netlist instead, ``eco-gatesim`` fails four runs
(``registers`` and the three runs of the field). Of the sign-off checks,
slack, frozen, placement, routing, antenna, clocks, equivalence and
parasitics pass on ECO2. Electrical stays open on the 18 ``A_DIN`` pins of
the stripe 0 macros that miss their slew limit in the base, where the worst
rises from 2.354 ns in ECO1 to 2.412 ns. DRC, LVS, power, IR drop and the
gate-level runs of sign-off were not repeated for ECO2.

On the routed base of run REL3 (commit 91690d7), where the base has no
electrical miss left, the stage added 147 cells, removed 38 and moved or
resized none, and the whole sign-off of the derated revision passed with
setup at +1.017 ns and hold at +0.070 ns, against +1.153 ns and +0.070 ns on
the base. Its worst path runs through the new compare of the write pointer
with the last enabled line and a repeater of the base that the stage may not
resize (runs/eco-timing.rst).
