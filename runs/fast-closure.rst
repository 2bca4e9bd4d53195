Closing the base at 150 MHz
===========================

After the trial (runs/trial-150.rst) the base was built at 6.666 ns with the
release 2.0 RTL and the flow changes of that record. Four runs decided the
rest.

F1: the flow's extraction against sign-off's
--------------------------------------------

Run F1 is the flow of commit cb8e8d3 with the new RTL. The flow's own timing
of the finished layout met +0.118 ns, but the sign-off timing of the fast
grade missed::

    fail setup/func/slow_1p08V_125C: -0.20012 ns (at least 0),
        config_stage.staged_address[3]$_DFF_PP0_/Q to patterns[1].comparator.cfg_read_data[12]$_DFF_PP0_/D;
        8 of 14978 endpoints miss, by 0.4459 ns in all

The path is the read-back decode of the pattern comparators, whose shared
address decode drives nets of 100 to 190 fF across the west region at slews
up to 1.2 ns. Sign-off times the slow corner with 12% more capacitance than
the extraction rules give, and the fast corner with 12% less, while the flow's
estimates and extractions used the rules' nominal values, as only the
derated stage's did not. Every estimate and extraction of the flow now carries
the same factors (commit 5ac0cd4). Run F2, the same RTL, then met +0.132 ns in
the flow's timing and +0.155 ns at sign-off, with hold +0.064 ns.

F2 also failed sign-off's netlist reader on the first try::

    ERROR: Cannot add cell `\reset_tree_channels_0_A_0_0' because a signal with the same name exists

The reset tree named each net after its driver. The nets now take the
driver's name with ``_net`` added (commit 04925fd).

F3: keeping the tapped net below Metal4 in the base
---------------------------------------------------

The polarity change taps bit 14 of the staged write data, which the base
routes on Metal4 and Metal5 everywhere (runs/polarity-2.0.rst). Run F3 tried
to keep that net and its repeaters on Metal2 and Metal3 in the base instead:

- Routing the nets again globally inside an incremental session with the
  signal layers cut to Metal3 gave guides on Metal1 to Metal3 alone, but the
  detailed router, which chooses layers by slack where timing is loaded,
  still routed the net on Metal4 and Metal5.
- The detailed router without timing, with the nets routed first, kept to
  the guides for them but left the design at -0.687 ns before repair and
  -0.013 ns after it, and the net still came out on Metal5 after the repair
  rounds had routed it again.

The base flow was left as it was, and the polarity stage was taught to keep
the base wires of such a net instead.

Result
------

======================  =============  =============  =============
Figure                  F1             F2             REL10
======================  =============  =============  =============
flow setup, routed      +0.118 ns      +0.132 ns      +0.132 ns
sign-off setup, 150     -0.200 ns      +0.155 ns      +0.155 ns
sign-off hold           not read       +0.064 ns      +0.064 ns
routing violations      0              0              0
======================  =============  =============  =============

REL10 is the release run on a clean checkout of commit 3705404, whose base
flow is that of F2.
