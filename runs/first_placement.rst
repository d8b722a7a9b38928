First placement
===============

Outline
-------

The first synthesis at width 4 gave 237,167 um2 of cells, and 268,300 um2
once every register is a scan flop. At 52% of the placeable area (the core
less the SRAMs and their 10 um halos) that needs 516,000 um2 placeable. The
bank column takes 667,000 um2 of the core with its halos (clipped at the east
edge), so the core is 1,183,900 um2. The width stays at the planned 900 um
(1,875 sites), since the column is 695 um wide with its halo and the bus
column keeps 204 um. The height follows as 348 rows (1,315.4 um). The die
adds 4.8 um at the sides and 7.56 um at the top and bottom, so that the core
lies on both track grids: 909.6 x 1,330.6 um.

Below bank 0 the front-end region is 900 x 228 um. Bank 3 ends one halo
below the core's top edge.

Run
---

``make place`` on RTL of 16,615 cells: floorplan, scan swap, grid, a first
global placement, scan stitching (four chains of 536 to 537 registers),
timing-driven placement at a target density of 0.6, port buffers and design
repair. Slack is read twice, as the router aims at sign-off (its own model
adds 15% to data delays in a design with clock gates, and crosstalk) and
plainly with the constraints' 5% derates and uncertainty alone::

   place (aimed): wns -1.86 tns -70.9
   place (plain): wns  0.31 tns   0.0

The worst paths all start in the parser's length table or its start offset
and end in the lane buffer's advance or the parser's own table::

   u_lane_buffer.held[2]  <- u_parser.table_length[23][4]   25 gates  logic 6.31 ns  wire 2.75 ns  -1.86 (aimed)
   u_parser.slot_position[29] <- u_parser.start[7]          18 gates  buffers 3.41 ns          -1.38 (aimed)
   u_prefix_sum.base[14]  <- u_parser.rice_k[0]             30 gates                          -0.39 (aimed)

The parser's registers spread over 520 x 530 um, so the boundary-carry path
also carries 1.35 mm of wire. Denser placement was tried as the only
placement cause in view:

========  ==================  ==================
Density   WNS plain, ns       WNS aimed, ns
========  ==================  ==================
0.60      0.31                -1.86
0.75      0.43                -1.50
0.85      0.54                -1.53
========  ==================  ==================

The gain is small, since the cause is the depth of the boundary chain, so the
density stays at 0.6 and the paths went to the RTL owners.

.. image:: place_no_region.png
   :width: 300

The picture shows the placement without regions (same outline, later RTL).
Cells fill the bus column up to bank 3, and the front end spreads over it.

Unchecked
---------

Hold is not timed before the clock tree. A routed copy later showed that
sign-off agrees with the plain reading (see "Placement slack against
sign-off"), and the flow no longer aims at the router's forecast.
