Top grid and taps on the early abstract
=======================================

The top's grid was built on the partition's early abstract (909.6 x 1,330.56
um, written from its floorplan by the router's abstract writer). The die is
3,798.24 x 1,519.30 um. Three runs of the grid stage failed before the grid
connected, the first of them on a stand-in abstract of the first sizing
(900 x 1,300 um), and an IR estimate then set the TopMetal2 width, the core's
inset and the margin straps.

.. image:: meltwater_grid.png

Metal5 straps in the rail grid
------------------------------

With Metal1 rails, Metal5 straps and TopMetal1 straps in one grid, pdngen
stopped in every channel between partitions::

   [WARNING PDN-0178] Remaining channel (2804.1600, 1175.3600) - (2835.3600, 1190.9200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the rails, yet the channel check took it for the
rails' next layer, and the partitions' halos cut it out of the channels. The
Metal5 straps moved to a grid of their own, joined only to TopMetal1, and sit
mid-row so that the rails' via stacks pass them at 0.8 um.

North taps
----------

TopMetal2 is horizontal, so a north tap is a stub from its rail's northmost
strap up to the edge, and the lower rail's stub has to cross the other rail's
strap. Stubs drawn before pdngen made it cut both rails' straps over 70 to 95 um
around them. The stubs are now drawn after pdngen, and only the crossed strap
is opened, 4 um clear of the stub on each side, with its TopVia2 cuts in the
opening removed.

The first grid on the abstract then failed its connectivity check::

   [WARNING PSM-0038] Unconnected shape on net VDD at (2878.000um, 1491.340um) - (3798.240um, 1501.340um), layer: TopMetal2.
   [ERROR PSM-0069] Check connectivity failed on VDD.

That strap lay above the top of the partitions' supply pins (1,491.8 um), and
the opening cut it from the only TopMetal1 straps that reached it. The number
of TopMetal2 straps is now taken from the partition's LEF, so that every strap
crosses the partitions' supply pins. Both nets then passed check_power_grid.

TopMetal2 width and core inset
------------------------------

A static estimate with analyze_power_grid fed each rail at its six taps and
loaded each partition with 62.5 mW (the first estimate of peak power, 250 mW,
spread evenly), with the top's cells at the slow corner's default activity and
no clock tree. The top's limit is 0.96 % (Meltwater-SFE specification, section
Power grid and IR drop).

.. list-table::
   :header-rows: 1

   * - Run
     - TopMetal2
     - Core inset
     - VDD at partitions
     - VSS at partitions
     - Worst top cell
   * - first
     - 10 um at 40 um
     - 10.08 um
     - 0.83 %
     - 0.88 %
     - 1.61 % (VDD)
   * - inset
     - 10 um at 40 um
     - 3.0 um
     - 0.73 %
     - 0.96 %
     - 1.20 % (VSS)
   * - north taps at 3/8 and 5/8
     - 10 um at 40 um
     - 3.0 um
     - 0.74 %
     - 0.96 %
     - 1.20 % (VSS)
   * - chosen
     - 12 um at 40 um
     - 3.0 um
     - 0.66 %
     - 0.85 %
     - 1.08 % (VSS)
   * - wide
     - 14 um at 40 um
     - 3.0 um
     - 0.60 %
     - 0.76 %
     - 0.99 % (VSS)
   * - margin pairs clear
     - 12 um at 40 um
     - 3.0 um
     - 0.67 %
     - 0.68 %
     - 0.62 % (VDD)

In the first run the worst cells were the clock muxes at the west end, 45 um
of Metal1 rail from the nearest TopMetal1 strap, because the rows began
10 um inside the die while the margin straps sit 2 to 18 um from the edge.
With an inset of 3 um the margin straps lie over the rows' ends. The worst top
cells are still the two clock muxes, which drive the whole unbuffered clock
net in this estimate, so they are not a finding until the tree exists. Moving
the north taps changed nothing. TopMetal2 went from 10 to 12 um (60 % of the
layer, under its 70 % density limit). At 14 um it would reach 70 %.

VSS read about 30 % worse than VDD until the via counts were compared: the
margin pairs had 42 TopVia2 arrays on VDD and 4 on VSS. Each margin held a
6 um pair whose inner strap lay 2 um from the partition, and pdngen trimmed
that strap wherever it ran beside the partition. In the east margin the last
pair of the regular pitch also took the place of the VSS strap. The margin
pairs are now 4 um straps, 2 um apart and 6 um clear of the partition, and
the regular pitch stops before the east margin. Both nets then had 76 TopVia2
arrays in the margins, and the two rails read alike (last row).

Not checked: the partition's own drop (its 0.64 % share), current density,
and the real workload's power. These are estimates on an abstract.
