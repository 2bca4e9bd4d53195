Ring controller region
======================

The plan put the ring controller in the south band. The field of macros blocks
Metal2 to Metal4 across its whole width, so the 256 write-data nets and the
read return could reach the channels from the south band only through the two
40 um column gaps. On the same netlist (eight comparators, placement without
buffering), the congestion estimate and the placed timing were:

==================  ===========================  =========================
Ring controller in  Die area over 115% demand    capture_clk WNS / TNS
==================  ===========================  =========================
south band          14%                          -3.12 ns / -575.8 ns
west region         0%                           -0.87 ns / -3.25 ns
==================  ===========================  =========================

The ring controller now sits in the west region with the packer that feeds
it, and the write data enters each channel from its west end, as the plan's
data flow intends. The same experiment showed that buffering inside global
placement put 43 to 52% of the die over capacity, because the buffers landed
under the field. Global placement now leaves the netlist alone, and
``repair_design`` runs after the scan chains are stitched.
