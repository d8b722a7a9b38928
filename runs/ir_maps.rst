IR-drop and current-density maps at 1.25 times peak
===================================================

The hand-off maps show static IR drop and current density on VDD and VSS of
both levels at 1.25 times the power of the peak window. They are drawn by
``scripts/ir_maps.py`` from the voltage and current files of each level's
whole sign-off run, which computed both at 1.0 times that power. Static drop
and current are linear in load, so both are multiplied by 1.25. The maps only
draw these files, and the drop itself is signed off by sign-off's own ir check.

``make maps`` writes, for each level, ``build/handoff/<level>/maps/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ir_drop_<NET>.png``
     - drop in % of 1.2 V, worst node in each 10 um square
   * - ``ir_drop_<NET>.csv``
     - the squares of the map, with their node count, worst drop and its
       instance
   * - ``current_density_<NET>.png``
     - current in % of the DC limit of its layer or cut, worst segment or via
       array in each 10 um square
   * - ``current_density_<NET>.csv``
     - the squares of the map, with their segment count, worst share and its
       layer
   * - ``summary.txt``
     - worst drop and where, worst density, layer and where, and the worst
       share of every layer

The current of a wire is divided by the width of the shape that holds it, and
a via array's rows are summed over its cuts. Both are read with the
current-density check's own functions, so the worst shares are those of
``make current-density``. Supply taps are drawn enlarged, because a 12 um tap
is 2 pixels wide. A macro (an SRAM or a partition) is a single node of the
solver for each supply pin, drawn as a square of its colour. ``make
maps-record`` copies the pictures of this record to ``runs/ir_map_*.png``.

Release 1.1
-----------

The pictures in ``runs/`` are redrawn from the whole runs of release 1.1's
configurations (partition report 2026-12-21 06:38 UTC, top report 07:14 UTC,
both PASS), on the layouts after the library update's ECO (DEF sha256
``098e9133`` partition, ``c9c8f12e`` top). The ECO added a few hundred
buffers, and every worst figure stays within 0.02 points of release 1.0's
below: partition VDD 0.0737% at the west edge, VSS 0.0464%, density 16.8%
(VDD) and 19.9% (VSS) on Metal1 cell pins; top VDD 1.14% in the strip's first
segment, VSS 0.84% at ``u_partition2``, density 23.1% on TopMetal2 at the
east tap (VDD) and 33.4% on a Metal1 rail at the west end (VSS).

Final layout of release 1.0
---------------------------

The pictures of release 1.0 were drawn from the whole runs recorded on
2026-12-20 (partition report 23:15 UTC, top report 23:42 UTC, both PASS), on
the layout with the strip's row cuts between the TopMetal1 straps (DEF
sha256 ``9e99762b`` partition, ``fb710e6f`` top). The sections after this
one describe the first pass (partition of 348 rows, full-width strip rows),
whose maps were drawn the same way.

.. list-table:: Worst figures at 1.25 x peak, final layout
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - At
     - Density
     - On
   * - ``lane_partition``
     - VDD
     - 0.0723 % (0.867 mV)
     - west edge, (5.0, 321.3)
     - 16.5 %
     - Metal1 cell pin
   * - ``lane_partition``
     - VSS
     - 0.0458 % (0.550 mV)
     - west edge, (5.3, 173.9)
     - 19.7 %
     - Metal1 cell pin
   * - ``meltwater``
     - VDD
     - 1.14 % (13.63 mV)
     - strip, first segment, (433.9, 128.5)
     - 23.1 %
     - TopMetal2 at the east tap
   * - ``meltwater``
     - VSS
     - 0.837 % (10.04 mV)
     - ``u_partition2``
     - 33.4 %
     - Metal1 rail at the west end of the strip

The drops of the two levels add to 1.21 % at worst on VDD, against the 2 %
shared at 1.25 times peak, and the top uses 95 % of its own 1.2 % share. The
whole strip sits at 1.05 to 1.14 % on VDD at 1.25 x, above the partitions'
VDD nodes (0.79 to 0.86 %), while its VSS lies at 0.45 to 0.66 %. Moving
the row cuts off the straps changed these figures by under 0.02 points (run
record "Strip row cuts between the TopMetal1 straps"), and the cause of the
strip's VDD level was not traced.

Sign-off run
------------

Every layout file that a level's report lists among its inputs is checked
against the report's sha256, and the maps read sign-off's own copy of each
DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Voltage and current files
     - Report, verdict
     - ir at 1.0 x peak, from the report
   * - ``lane_partition``
     - 2026-12-20 12:27 to 12:28 UTC
     - 12:28 UTC, PASS
     - VDD 0.034333 % (0.412 mV), VSS 0.032 % (0.384 mV)
   * - ``meltwater``
     - 2026-12-20 12:45 UTC
     - 15:44 UTC, FAIL
     - VDD 0.67558 % (8.11 mV), VSS 0.68233 % (8.19 mV)

The DEFs have sha256 ``ed3c1ec8`` (partition) and ``34e535e4`` (top), and the
top read the partition's view ``lane_partition.lef`` with sha256 ``7dc6e8b8``.
The top's verdict is FAIL because its DRC run had not finished after 180
minutes. Its ir check passed.

Worst figures
-------------

.. list-table:: Worst figures at 1.25 x peak
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - At
     - Density
     - On, at
   * - ``lane_partition``
     - VDD
     - 0.0429 % (0.515 mV)
     - west edge, (5.3, 480.1)
     - 21.9 %
     - Metal1 cell pin, (317.9, 517.2 to 517.9)
   * - ``lane_partition``
     - VSS
     - 0.0400 % (0.480 mV)
     - (325.0, 521.6)
     - 19.7 %
     - Metal1 cell pin, (294.8 to 295.0, 521.3 to 521.6)
   * - ``meltwater``
     - VDD
     - 0.844 % (10.13 mV)
     - ``u_partition1``, (1440.5, 833.9)
     - 24.8 %
     - Metal1 rail, (2844.6 to 2903.9, 1504.4)
   * - ``meltwater``
     - VSS
     - 0.853 % (10.24 mV)
     - ``u_partition2``, (2363.7, 833.7)
     - 28.8 %
     - Metal1 rail, (894.3 to 953.7, 1515.8)

Coordinates are in um of the level's own die. The drops of the two levels add
to 0.90 % at worst, against the 2 % shared at 1.25 times peak (1.2 % top,
0.8 % partition), and the worst density is under the 70 % of the DC limits
(Specification, section Power grid and IR drop). The voltage files step in
1 uV, so 20 more VDD nodes and 10 more VSS nodes of the partition share its
worst value. The script names the first of them (a filler cell), and sign-off
names ``u_bank0.last_data[31]$_DFF_P_`` and ``clkbuf_leaf_1_core_clk`` at the
same voltage.

Top
---

.. image:: ir_map_meltwater_VDD.png
.. image:: ir_map_meltwater_VSS.png

The top's solver loads each partition at a single node on one of its
TopMetal1 pins, at mid-height (y = 833.9 um). The two middle partitions are
the farthest from the taps, and they carry the worst drop:

.. list-table:: Drop at each partition's node, 1.25 x peak
   :header-rows: 1

   * - Rail
     - ``u_partition0``
     - ``u_partition1``
     - ``u_partition2``
     - ``u_partition3``
   * - VDD
     - 0.770 %
     - 0.844 %
     - 0.839 %
     - 0.766 %
   * - VSS
     - 0.778 %
     - 0.848 %
     - 0.853 %
     - 0.755 %

The outer partitions' nodes lie less than 600 um from the side taps
(y = 189 to 589 um) and about 810 um from a north tap. The middle partitions'
nodes lie about 1,400 um from the side taps and 810 to 850 um from a north
tap. The south strip has no tap of its own. Its drop is 0.64 to 0.73 % on VDD, highest at the west end,
and 0.24 to 0.58 % on VSS, highest mid-strip (x = 1,880 um) and lowest at the
east end. The top's own cells draw about 6 mW of its 208 mW, so the strip's
level is set mostly by the partitions' current in the shared straps. Why VDD
peaks at the west end and VSS in the middle was not traced.

.. image:: ir_map_meltwater_VDD_density.png
.. image:: ir_map_meltwater_VSS_density.png

The densest wires are Metal1 rails in the north margin beside the north taps:
on VSS just west of the tap at x = 968 um, on VDD just east of the tap at
x = 2,828 um. TopMetal2 reaches 23.2 % (VSS) and 22.8 % (VDD) in the side
taps at y = 589 and 569 um, and the straps at that height form the brightest
band across the die. TopMetal1 stays under 15 % and TopVia2 under 13 %.

Partition
---------

.. image:: ir_map_lane_partition_VDD.png
.. image:: ir_map_lane_partition_VSS.png

The partition is fed over all 17 TopMetal1 pins of each rail, so its drop is
small. It is highest in the rows level with the channels between the SRAMs,
most of all between ``u_bank0`` and ``u_bank1`` (y = 466 to 548 um), and at
the west edge. The VDD worst lies at the west edge (x = 5 to 22 um,
y = 480 um), up to 44 um west of the first VDD pin (x = 49 um), among the
``u_bank0.last_data`` registers. The VSS worst lies in that channel
(x = 315 to 329 um, y = 521.6 um), among the readout engine's cells and the
core clock's leaf buffer ``clkbuf_leaf_1_core_clk``. The north-west corner
(x below 140 um, y above 1,150 um) holds only filler cells, so it sits at the
pins' voltage.

.. image:: ir_map_lane_partition_VDD_density.png
.. image:: ir_map_lane_partition_VSS_density.png

The densest current is in Metal1 supply pins of cells in the same channel.
Metal1 rails reach 12.9 %, and the straps and via arrays stay under 2.4 %.

Bad inputs
----------

``make maps-faults`` runs the partition's maps on bad inputs. Each must fail
with its message and leave no map, and a map planted beforehand must be gone.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Message
   * - ``truncated``
     - ``VDD.voltage.csv`` cut inside line 5000
     - ends in the middle of a line
   * - ``wrong_header``
     - ``VSS.voltage.csv`` with columns ``X`` and ``Y``
     - does not begin with the header
   * - ``outside_die``
     - a ``VDD.current.csv`` segment moved 1000 um east
     - lies outside the die
   * - ``stray_segment``
     - a TopMetal1 segment where no TopMetal1 is
     - no TopMetal1 shape holds
   * - ``missing``
     - no ``VSS.current.csv``
     - VSS.current.csv is missing
   * - ``edited_def``
     - the DEF with a line added after sign-off
     - is not the ... that sign-off read

All six failed as expected on this run.

Unchecked
---------

The partition's final stage and views were built again after this sign-off
(the partition is now 909.6 x 1,315.44 um). Until the top is signed off again,
``make maps`` stops on the top with "lane_partition.lef is not the
build/lane_partition/views/lane_partition.lef that sign-off read". For this
record, ``MAPS_CELLS_meltwater`` named a copy of the view with the report's
sha256.

The pictures were checked by eye only. The maps are not part of ``make ci``,
because a fresh checkout has no sign-off files.
