Front-end region
================

Cause
-----

A first try to route the placed partition (clock tree, then global routing
with the adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and above) ended
in congestion::

   GRT-9012 8% of the die asks for more than detailed routing can fill, up to 164% near (216.0, 374.4) um
   GRT-1285 809 nets must cross the edge of the area from (0.0, 0.0) to (909.6, 252.0) um,
            but at these settings the router counts 492 tracks across it
   GRT-0116 Global routing finished with congestion.

Nothing crosses a bank upright (Metal1 to Metal4 are blocked and Metal5 runs
east to west), so every net between the area below bank 0 and the rest of the
partition climbs the 204 um bus column. The placer had strung the pipeline up
that column: the parser's registers reached y = 556 um, the prefix sum sat at
y = 790 to 900 um and the bank queues at 941 to 1,297 um. The column beside
bank 0 then had to carry the front end's own wide buses as well as the banks'
requests and read data.

Fix
---

The synthesis keeps each module's name on its cells (logic is still optimized
across the module borders), and the floorplan puts the lane buffer, parser,
prefix sum, reset synchronizer and the partition's own command and status
logic into an inclusive region below bank 0. The router and the readout
engine stay free, and find the bus column.

Variants, each compared on one copy of the RTL:

=======================================  ============  ============  ==========================
Variant                                  Plain WNS     Aimed WNS     Global route
=======================================  ============  ============  ==========================
no region                                0.45 / 0.29   -1.50 / -1.92  10% over, peak 203%
front end and partition logic (adopted)  0.38 / 0.77   -1.64 / -1.00  adjusted capacity only
the front-end modules alone              -2.12         -8.52          not routed
front end with module borders kept       -1.10         -5.69          not routed
front end and a region per bank channel  1.01          -0.95          16% over, peak 228%
front end and every output register      0.78          -3.06          8% over, peak 204%
=======================================  ============  ============  ==========================

The first number of a pair is from the first copy of the RTL, the second from
the later one. In the layout tool a region keeps out every cell that is not its member,
including the buffers and ties that later steps add. That is why the front-end
modules alone did badly: the logic that synthesis had shared across their
borders, and every repair buffer, had to sit outside and wire back in. It is
also why regions for the bank channels failed: the channels' own buffers were
pushed to the channels' mouths, which overflowed. A first attempt with the
router and readout engine in the region as well (181,000 um2 of cells in
269,000 um2) could not be legalized (DPL-0036, 13,751 sites short).

Result
------

On the RTL of 15,525 cells::

   region front_end: 9701 cells
   place (aimed): wns -0.91 tns -59.6
   place (plain): wns  0.62 tns   0.0
   GRT-9010 3967 gcell edges exceed the adjusted capacity by 7155 tracks; all have free tracks.
   grt (plain): wns 0.05

.. image:: place_front_end_region.png
   :width: 300

Swapping the halves of the south edge, so that the readout pins lie next to
the bus column where the readout engine settles, was tried on the same RTL and
dropped: the lane and parser logic then crowded the east end of the front end
(17% of the die over, peak 208% near (864, 245) um) and the plain slack at
global route fell to -0.67 ns.

Unchecked
---------

The partition has not been routed in detail with this floorplan. The adjusted
capacity is still exceeded at the mouths of both bank channels and along
bank 0's pin edge, which the next stage must watch.
