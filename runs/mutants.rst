Mutants
=======

The first mutant run of the bench (nine runs) caught 25 of 30 mutants drawn
over all modules, under the bar of 26. The survivors and the tests that now
catch three of them:

===========================================  =======================================
Survivor                                     Test added
===========================================  =======================================
``trigger_out`` never reset                  capture reset inside a trigger pulse
count holding register loaded by any read    reads of the limits around a carry
                                             into bit 16
``!arm`` dropped from the packer's write     repeated ``ARM`` across the end of a
                                             capture with records in flight
===========================================  =======================================

The run after the change (commit 84361ef, six comparators) caught 27 of 30 in
all modules and 18 of 20 in control logic, and coverage reached 99.6% of lines
and 98.2% of branches. Five survivors remain, and no behaviour that the
interface description fixes shows them:

- The command FIFO's ``read_active`` synchronizer stuck at 1, and the first
  stage of the host stream reset synchronizer stuck at 1. Both only move the
  rise of ``command_ready`` after a reset by one to three host cycles, which
  the specification leaves free.
- A memory test step in its last state changes SRAM pins only while no request
  is made.
- ``line_has_trigger`` and ``stop_request`` without reset. The first is cleared
  by the first clock edge inside the reset. The second shows only when a host
  reset falls in the one cycle between the decode of ``STOP`` and its arrival
  at the ring controller, which the specification does not fix.
