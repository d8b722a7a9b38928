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
signoff-partition-3    none: SIGNOFF PASS                    
=====================  ====================================  ==========================================

Lines of the report of run signoff-partition-3::

   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C  0.29772 ns, u_parser.start[28]$_DFFE_PN0P_/Q to u_parser.u_table_gate.u_cell/GATE
         hold  0.096751 ns at the fast corner in both modes
   PASS  clocks       10 of 10 items passed
         slew/func/typ_1p20V_25C  80.181 ps (at most 150); port_skew/func/slow 0.10467 ns (at most 0.5)
   PASS  electrical   19 of 19 items passed
   PASS  ir           drop/VDD 0.034 % (at most 0.64), drop/VSS 0.032 %
   PASS  drc          ran 590 KLayout rules, 0 markers
   PASS  lvs          10 of 10 items passed
   PASS  coverage     lines 100 % (511 of 511), branches 100 % (203 of 203)
   PASS  mutants      26 of 30 (at least 85 %), control 20 of 20
   SIGNOFF PASS lane_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures of that run: 15,521 cells synthesized, 19,572 placed, 298,810 um2 of
cells, 1.59 m of signal wire, 50.5 mW over the peak window, clock latency
1.48 ns with 0.22 ns of skew.

.. image:: partition_route.png
   :width: 300

The SRAM clock lead measured by ``make sram-clock-lead`` on the final netlist
and parasitics of that run:

==========  ==================  =================
Corner      Lead, ns (8 pins)   Bound
==========  ==================  =================
slow        0.493 to 0.591      0.3 to 0.8
typ         0.300 to 0.356      positive
fast        0.184 to 0.220      positive
==========  ==================  =================
