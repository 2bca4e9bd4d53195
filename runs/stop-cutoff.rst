STOP cut off by a host reset
============================

Since commit d762131 the capture side of the streams is reset at a capture
edge, one edge after ``host_rst_n`` falls, so a ``STOP`` that the decoder has
taken still reaches the ring controller after the fall. The interface allows
it to take effect up to the second rising edge of ``capture_clk`` after the
fall. The bench's model stopped a carried-out ``STOP`` at its word, and the
``resets`` run failed where the design recorded the samples taken after the
fall::

    [resets] 11288.800 ns: host reset 5.33 capture cycles after the STOP word: STOP carried out
    BENCH FAIL resets at 11758.700 ns: readout word 34 expected 00004a6a06e85aae seen 08b14a6a06e85aae

The fix
-------

While a ``STOP`` is in flight, the bench keeps a copy of the model stopped at
every capture edge at which the ``STOP`` can take effect: from 4 capture
cycles after its word to the earlier of 12 cycles after it and the second
edge after the fall. Edges are counted from the fall, so edge 1 is the first
rising edge after it. The bench has no delays, so the third edge, which the
interface allows where the fall comes within a setup time of an edge, is not
accepted. Once the status read shows the ``STOP`` carried out, an unchecked
``READOUT`` tells which samples of that window were recorded. The copy
stopped at the edge of the last one becomes the model, and the checked
``READOUT`` after it fails unless the design left out exactly the samples
after that edge. A discarded ``STOP`` must still leave the capture running.

The outcome bands of a cut-off ``WRITE``, ``ARM``, ``STOP`` and ``MEMTEST``
are the interface's: discarded below 4 capture cycles from the word to the
fall, carried out from 6. They stand once in the model (``CUT_DISCARDED_BELOW``
and ``CUT_CARRIED_FROM``), and the ``cutoff`` run takes them too, where it
used 5 for the second. ``READOUT`` keeps its bounds of 20 and 24 cycles.

The run now prints the edge at which each carried-out ``STOP`` took effect::

    [resets] 11288.800 ns: host reset 5.33 capture cycles after the STOP word: STOP carried out
    [resets] 11828.800 ns: STOP took effect at edge 2 from the fall, in a window of edges 0 to 2
    [resets] 13098.800 ns: host reset 6.16 capture cycles after the STOP word: STOP carried out
    [resets] 13598.800 ns: STOP took effect at edge 1 from the fall, in a window of edges -1 to 2
    [resets] 24628.800 ns: 5 STOPs discarded, 8 carried out, 2 of them in effect after the fall

Results
-------

Every run of design.json and design_deep.json passes at 8.695 and 6.666 ns.
The derivative has no sign-off configuration at 6.666 ns, so its runs there
were started by hand with ``+period_ns=6.666``. In the ``cutoff`` run the
outcome of every command still turns between 4.14 and 4.95 capture cycles.

=====================  =============================  ===================================
Run                    Before                         After
=====================  =============================  ===================================
``resets``, 8.695 ns   fails at 5.33 capture cycles   passes, 2 of 8 carried-out STOPs
                                                      at edge 1 or 2
``resets``, 6.666 ns   fails at 4.52 capture cycles   passes, 3 of 9 at edge 1 or 2
=====================  =============================  ===================================

``make eco-bench`` (15 runs) and ``make polarity-bench`` (16 runs) pass with
the rebased bench patches. ``make bench`` and ``make deep-bench`` give:

=========================  ============  ============  ============
Figure                     Base          Fast grade    Derivative
=========================  ============  ============  ============
mutants, all modules       27 of 30      not run       27 of 30
mutants, control logic     19 of 20      not run       19 of 20
lines                      839 of 842    839 of 842    841 of 842
branches                   347 of 355    347 of 355    348 of 355
=========================  ============  ============  ============

Release 3.0 caught 28 of 30 and 20 of 20 on the derivative, with survivors 6
and 10 as on the capture engine (runs/signoff-rel13.rst), on the RTL before
the mend. The new survivors, 24 (``arm_request`` inverted in the idle state's
``capture_open``) and 107 (the constant of ``capture_end`` inverted there),
leave ``capture_open`` high while the engine is idle. They pass every run of
both benches, those that this change leaves alone included, and under them
the ``cutoff`` run turns at the same cycles. The command order bench's
``idle_samples`` run was written for them (runs/mutants.rst, where the
second is 106) and caught them through ``trigger_out`` while idle. Since the
mend the sequencer evaluates only while armed, which most likely hides them.

``make stop-cutoff-bad`` shows that the check fails on broken copies. It
must fail in the ``STOP`` part of ``resets`` on a ring controller that takes
every ``STOP`` one capture cycle late, and on benches that go on with the
model stopped one edge before or after the edge that the readout shows::

    [resets] 9078.800 ns: STOP took effect at edge 2 from the fall, in a window of edges 0 to 2
    BENCH FAIL resets at 9548.700 ns: readout word 36 expected 5500000000000007 seen 4000000000000007

What stays unchecked
--------------------

The bus is invalid from the ``STOP`` word to the fall, so the readout cannot
tell the edges before the fall apart, and a ``STOP`` that took effect less
than 4 capture cycles after its word would pass. The run's falls come one
capture cycle apart, and at 8.695 ns none lands in the cycle in which the
design takes the ``STOP`` at edge 2, so the late ring controller is caught at
6.666 ns alone. A design that took the ``STOP`` one edge earlier or later
than this one, within the window, passes, as the interface allows.
