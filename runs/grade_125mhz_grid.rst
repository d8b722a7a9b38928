Top grid of the 125 MHz speed grade
===================================

The grade's top takes its grid from ``grade_125mhz/flow/meltwater/grid.tcl``,
which is release 1.1's grid with VDD bridges added over the strip's top edge.
The taps are release 1.1's six TopMetal2 taps per rail. With release 1.1's
grid unchanged, sign-off put the top's VDD drop over the grade's peak window
at 1.002%, past the top's 0.96% share. With the bridges it is 0.722%, and
VSS stays at 0.726%.

Runs
----

Both layouts were built on the same scan stage of the grade (``scan.def``
sha256 ``9c17169c``) with ``make grade-stages STAGES="top-final"``. The before case
gives the top its own folder and release 1.1's grid script through the trial
variables ``GRADE_TOP`` and ``GRADE_TOP_GRID``. Both were judged by
``signoff run signoff/meltwater_125mhz_grid.toml --only power,ir``, each in
its own output folder, and the trace and current-density figures below were
computed from those folders' ``ir`` and ``layout`` files.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid script
     - Commit
     - Final DEF sha256
     - Sign-off output folder, report
   * - before
     - ``flow/meltwater/grid.tcl``
     - b831904
     - ``6a157f17``
     - ``grid_so_release``, 12:50 UTC, FAIL
   * - after
     - ``grade_125mhz/flow/meltwater/grid.tcl``
     - b831904
     - ``2f36630c``
     - ``grid_so_bridges``, 12:51 UTC, PARTIAL

The after layout was built once more from commit b831904 and gave the same
DEF. The grade's partition has no whole sign-off run yet, and without one
sign-off counts each partition at its Liberty's power, which is none (7.27 mW
for the whole top). ``signoff/meltwater_125mhz_grid.toml`` therefore includes
the grade's configuration and adds ``power.macro_mw`` of 54.592 mW for each
partition, the figure of the partition's own power check at 8.0 ns
(``signoff run signoff/lane_partition_125mhz.toml --only power``). Both runs
drew 225.64 mW over the window of ``test=workload,period_ns=8.0``, 1.6% above
the specification's estimate of 222.1 mW.

Cause
-----

Sign-off's report of the before run::

   FAIL  ir           1 of 2 items passed, 608 s
           fail drop/VDD: 1.0018 % (at most 0.96), 12 mV at clkbuf_leaf_1__1030_ (1405.68, 174.387)
   figures: power_mw=225.64

``make grade-supply-trace`` (with ``GRADE_TRACE_IR`` and
``GRADE_TRACE_DEF`` set to each run's folder) follows the current from the
taps to the worst cell node of the voltage file, segment by segment, and sums
current times resistance by component. The worst VDD node of the before run lies in the
strip under ``u_partition1`` (1406.16, 173.88, on the strip's top rail). More
than half of its drop lies in the top's TopMetal1 straps, and two segments
alone carry 4.42 mV of it:

.. code-block:: text

   TopMetal2 (2828.00 1513.30)-(2834.00 1448.78)  36.070 mA   0.0852 ohm   3.074 mV  TopMetal2 straps
   TopMetal1 (1895.12 173.88)-(1895.12 741.77)    0.955 mA   2.9814 ohm   2.848 mV  TopMetal1 straps of the top
   TopMetal1 (1894.14 1449.76)-(1895.12 741.77)   0.422 mA   3.7221 ohm   1.571 mV  TopMetal1 straps of the top
   PASS VDD trace: path sum 11.826 mV against 12.022 mV in the voltage file, -1.6% (tolerance 5%)

The trace fails when the path's sum differs from the voltage file by more than
5% or when a line of either file can't be read. ``make
grade-supply-trace-faults`` saw it fail on each of its three bad inputs (half
the current, a row cut short, a voltage that is not a number) on the after
run's files.

These are both halves of the VDD strap in the channel between
``u_partition1`` and ``u_partition2``. In the solver's model a long TopMetal1
strap of the channels and side margins is two columns of nodes: the strip's
part (nodes at the Metal5 vias, x = 1895.12) and the part above (nodes at the
TopVia2 arrays, x = 1894.14). The two meet only at the strap's midpoint node
(y = 741.77), 568 um above the strip. The strip's VDD TopMetal2 straps end
below the partitions, and no VDD tap is on them, so all of the strip's VDD
current reaches it over these midpoints and the TopMetal1 strap resistance
of 2.98 and 3.72 ohm on each. VSS has a short link, because its TopMetal2
strap at y = 188.78 lies across the partitions' bottom edge (183.7 um) and
its TopVia2 node sits 14 um above the strip column's top node. The VSS trace
shows it as ``TopMetal1 (11.18 189.76)-(12.16 175.77)``, 8.28 mA over
0.079 ohm. VDD has no such strap, because its straps at 168.78 and 208.78 lie
on either side of the edge.

The metal of each strap is continuous, so this is how sign-off's solver sees
the grid and not an open in the layout. Sign-off's figure is the one judged,
and the grid is changed to meet it.

Fix
---

A TopMetal1 bridge is drawn beside the VDD strap of each of the three
channels (4 um wide, 2 um from the strap) and in each side margin (2 um wide,
centred between the margin pair and the partition). Each runs from the
strip's top VDD TopMetal2 strap (y = 168.78) to the first one above the edge
(y = 208.78), with a TopVia2 array of six rows at each end (12 cuts on a 4 um
bridge, 6 on a 2 um bridge). The solver sees each bridge as a strap of its
own, so the strip's VDD straps now meet the strap that carries both side taps
at y = 208.78 over five short links. The taps and every other strap are as
in release 1.1. The grid stage checks both nets with ``check_power_grid``
after the bridges, and sign-off's grid check passed on the after layout (7 of
7 items).

Sign-off's report of the after run::

   PASS  ir           2 of 2 items passed, 617 s
   drop/VDD: 0.722 % (at most 0.96), 8.66 mV at u_partition1 (1440.48, 841.42)
   drop/VSS: 0.72608 % (at most 0.96), 8.71 mV at u_partition2 (2363.68, 841.263)

The worst VDD node is now a partition's own node, and the strip's worst VDD
cell drops 6.60 mV. Its path comes from the west tap at y = 208.78 over the
west margin's bridge, whose two TopVia2 arrays of 6 cuts carry 1.48 mV each.
The partitions' own nodes now set the worst drop of both rails, and half of
the VDD drop to ``u_partition1`` lies in the TopMetal2 straps.

.. list-table:: VDD drop along the traced path, mV at 1.0 x the window's power
   :header-rows: 1

   * - Component
     - Before, worst cell
     - After, worst cell
     - After, ``u_partition1``
   * - TopMetal2 straps
     - 3.979
     - 0.334
     - 4.277
   * - TopVia2 onto the top's straps
     - 0.728
     - 3.184
     - 1.460
   * - TopVia2 onto the partitions' pins
     - 0.032
     - 0.000
     - 0.139
   * - TopMetal1 straps of the top
     - 6.324
     - 1.809
     - 2.005
   * - TopMetal1 pins of the partitions
     - 0.140
     - 0.000
     - 0.593
   * - Metal5 straps and the vias below TopMetal1
     - 0.244
     - 0.353
     - 0.000
   * - Metal1 rails and cell pins
     - 0.378
     - 0.892
     - 0.000
   * - path sum
     - 11.826
     - 6.572
     - 8.475
   * - voltage file
     - 12.022
     - 6.596
     - 8.664

The after layout's worst cell node is the same instance as before
(``u_partition1_diode_112``). The VSS trace is the same in both runs,
6.764 mV along the path to the worst cell node against 6.825 mV in the
voltage file.

Results
-------

.. list-table:: Static drop at 1.0 x and current density at 1.25 x the window's power
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - VDD drop
     - 1.0018% (12.0 mV)
     - 0.722% (8.66 mV)
     - 0.96%
   * - VSS drop
     - 0.726% (8.71 mV)
     - 0.726% (8.71 mV)
     - 0.96%
   * - worst VDD density
     - 25.0% (TopMetal2, east tap at y = 568.78)
     - 23.9% (TopMetal2, east tap at y = 568.78)
     - 70%
   * - worst VSS density
     - 42.6% (Metal1 rail at 11.78, 170.10)
     - 42.6% (Metal1 rail at 11.78, 170.10)
     - 70%
   * - worst density on a bridge
     -
     - 17.5% (TopMetal1, west margin, 5.25 mA over 2 um)
     - 70%

Density is from ``make current-density`` on each run's files. The worst
share, 42.6% on a VSS rail at the west end, is on the grid that both runs
share and lies above the 35.5% that the specification scaled from release
1.1. The maps of VDD drop at 1.25 times the window's power were drawn by
``scripts/ir_maps.py`` from the same files:

.. image:: grade_125mhz_grid_vdd_before.png

.. image:: grade_125mhz_grid_vdd_after.png

Trace on the whole run
----------------------

On the files of the grade's whole sign-off of the top (layout of commit
d978428), the trace summed 6.429 mV of VDD against 6.802 mV in the voltage
file (-5.5%) and 6.494 mV of VSS against 6.879 mV (-5.6%), outside its 5%.
Both worst cell nodes lie in the middle of the strip, 1,900 um from the
taps, where the path runs along Metal1 rails for long stretches.

Along the VDD path the trace held the voltage file within 1 uV at every
filler on the rail from x = 3733 to 3601 (y = 173.88), and then fell behind
in steps at single places: 0.076 mV at x = 3519.3, 0.066 mV near 3440 and
0.21 mV at x = 1843.0, where the path enters the stretch of rail around the
worst node. At each step the current file does not run straight along the
rail but leaves it for a node in a cell's pin and comes back at a slant:

.. code-block:: text

   Metal1,3519.2950,173.8800,Metal1,3519.5500,174.3400,2.893e-06
   Metal1,3519.5500,174.3400,Metal1,3519.5550,173.3800,2.893e-06
   Metal1,1842.9800,173.8800,Metal1,1843.0100,174.5500,6.957e-05

The trace priced such a segment by the width of the widest shape holding its
ends (0.26 um for the last line, 0.36 ohm). The drops in the voltage file fit
the box between the segment's ends instead, the longer side over the shorter
at Metal1's 0.135 ohm a square: 0.135 x 0.96 / 0.005 = 26 ohm on the second
line (0.076 mV at 2.893 uA) and 0.135 x 0.67 / 0.03 = 3.0 ohm on the third
(0.21 mV at 69.6 uA). A slanted segment between two of the grid's own
straps, such as VSS's ``TopMetal1 (11.18 189.76)-(12.16 175.77)``, keeps the
strap's width: priced as a box, it put the VSS sum 25% above the file. The
trace now prices a slanted segment by its box only where the shape holding
it is a cell's pin (``scripts/supply_trace.py``).

.. list-table:: Path sum against the voltage file, before and after the change
   :header-rows: 1

   * - Files
     - Before
     - After
   * - whole run, VDD (6.802 mV)
     - 6.429 mV, -5.5%
     - 6.813 mV, +0.2%
   * - whole run, VSS (6.879 mV)
     - 6.494 mV, -5.6%
     - 6.921 mV, +0.6%
   * - grid trial with bridges, VDD (6.596 mV)
     - 6.572 mV, -0.4%
     - 6.595 mV, -0.0%
   * - grid trial with bridges, VSS (6.825 mV)
     - 6.764 mV, -0.9%
     - 6.867 mV, +0.6%
   * - grid trial with release 1.1's grid, VDD (12.022 mV)
     - 11.826 mV, -1.6%
     - 11.826 mV, -1.6%

The tolerance stays at 5%, and ``make grade-supply-trace-faults`` still fails
on each of its three bad inputs (VDD -49.9% on half the current). The path
sums in the tables above this section were taken before the change.

Open and unchecked
------------------

* The partitions' power is the ``power.macro_mw`` of the trial configuration,
  not a whole partition run. The grade's whole sign-off takes it from that
  run, and the top's drop scales with it.
* The partition's own drop (its 0.64% share) was not run here.
* The grade's configurations named the power workload ``test=workload``,
  which sign-off refused, since every grade run ends in ``period_ns=8.0``.
  Both now name ``test=workload,period_ns=8.0`` (commit 2a34de6).
* The trace gives a via array's cuts to the solver's rows by their distance
  to each row's lower node, which is an estimate. The path to a partition's
  node is not held to the 5% tolerance, because the voltage file adds
  connections inside the block that the current file does not list.
* DRC of the after layout's GDS is unchecked. The run
  (``signoff run signoff/meltwater_125mhz.toml --only drc``, output folder
  ``grid_so_bridges_drc``) had not finished its first four decks after
  35 minutes. The bridges keep at least 2 um from every other TopMetal1
  shape, against a minimum spacing of 1.64 um, and their via arrays have
  the cut size and spacing of pdngen's own TopVia2 arrays.
* Timing of the after layout was not checked here.
