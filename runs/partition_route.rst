Partition clock tree, routing and hand-off views
================================================

The partition went from its placement through the clock tree, routing,
extraction, GDS and its timing views for the first time as flow stages
(``make final views``).

Clock tree
----------

The first tree was built with the placement's front-end region still in the
database. The region is inclusive, but the legalizer kept every cell outside
its group out of it, so the tree's own buffers for the lane buffer, parser and
prefix sum were placed above the region. One leaf buffer at y = 488 um drove
a table register at y = 79 um, and the parser's table gate drove its subtree's
root 450 um away::

   CTS-0901  Latency 1367.1 - 1976.5 ps, skew 609.4 ps, largest slew at a register 447.7 ps

The clock-tree stage now deletes the region first, which has done its work
once the cells are placed. The leaves are held to 8 sinks (the kit's fanout
limit), 50 um across and a slew of 0.2 ns at the slow corner, which is about
0.13 ns at the typical one:

=========================  ==================  ==================
Figure (trial trees)       region kept         region deleted
=========================  ==================  ==================
latency, ns                1.37 to 1.98        1.42 to 1.57
skew, ns                   0.61                0.15
slew at a register, ps     448                 127
WNS before repair, ns      -0.37               +0.13
=========================  ==================  ==================

Each bank's two clock pins come off the register tree before it is built and
get a branch of their own afterwards: a ``sg13g2_buf_8`` in the channel in
front of the pins, tapped from the net of the register tree whose arrival
brings the pins nearest 0.5 ns ahead of the mean of the bank's registers. The
nets that already drive 8 loads are passed over. ``make sram-clock-lead``
measures the lead on the final netlist and parasitics at each corner, in a
session of its own.

Routing
-------

Global routing uses capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above, and ends with over-adjusted capacity only. Antenna repair inserts
diodes before filler cells (no decap cells), and detailed routing closes with
no marker. A last repair on the extracted wires runs with ``scan_en`` free:
held at 0 in the functional constraints, two of its routed nets were over
their buffers' load limit in ``shift`` (369 fF on a 300 fF buffer), which the
sign-off's electrical check found.

Whole sign-off runs
-------------------

=====================  ====================================  ==========================================
Run                    Failed checks                         Cause, fix
=====================  ====================================  ==========================================
signoff-partition-1    drc, lvs, gatesim, electrical         GDS written without the stream map, so
                                                             every routing shape landed on a wrong
                                                             layer; the SRAM model did not find the
                                                             flattened netlist's bank names for its
                                                             planted faults; no buffer at ``rst_n``
signoff-partition-2    electrical                            ``scan_en`` nets over their load limit in
                                                             ``shift``
=====================  ====================================  ==========================================
