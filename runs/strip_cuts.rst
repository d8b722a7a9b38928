Strip row cuts between the TopMetal1 straps
===========================================

The top's rows lie only in the strip, cut into segments of at most 474.7 um
so that the kit's latch-up rules finish (run record "Latch-up rules at the
top"). The cuts were placed by length alone, and the first one, at x = 478.08
to 480.00 um, fell under the VSS strap of the TopMetal1 pair at x = 471 and
479 um. The rails ended under that strap, so pdngen placed no via stack
there, with 48 PDN-0110 warnings of the grid step. Nothing failed on it.

Fix
---

The TopMetal1 pattern (a pair in the middle of every channel, at 1/16 of the
partition pitch, and a pair in each side margin) is computed once, in
``flow/meltwater/straps.tcl``. The grid step lays the straps from it, and the
floorplan cuts each row where the gap keeps 4 um (``row_cut_clearance``) clear
of every strap, shortening a segment where needed. The cuts now lie at
462.72, 937.44, 1,412.16, 1,886.88, 2,361.60, 2,836.32, 3,311.04 and
3,778.08 um, 414 segments in all.

After pdngen the grid step checks every laid TopMetal1 strap: it must be one
of the pattern's, and each Metal1 rail of its net that runs under it must
cross its whole width and carry a via stack up from Metal1. It fails
otherwise. Run on the old floorplan (``scan.odb`` of commit ``eb18d09``) it
failed as intended:

.. code-block:: text

   straps over the rails: 130 straps, 3055 strap-rail crossings, 24 faults
   strap fault: VSS strap at x 476.96-480.96, rail at y 177.44: rail ends under the strap
   strap fault: VSS strap at x 476.96-480.96, rail at y 169.88: rail ends under the strap
   Error: grid.tcl, 275 24 TopMetal1 straps do not meet their rails or the pattern

On the new floorplan it reports 130 straps, 3,055 crossings and no fault, and
the grid log has no PDN-0110 warning.

Load limits after the re-layout
-------------------------------

The first whole run on the new layout failed sign-off's electrical check on
two pins at the slow corner: ``u_register_file.config_frames[15]`` (Q,
321.4 fF of 300) and ``u_partition3/readout_data[24]`` (608.4 fF of 600). The
flow reads these nets at 285 and 572 fF on nominal capacitance, inside the
limits, and the routed repair calls its load repair, with its 15% margin,
only where a limit is already broken. The ECO stage now gives each pin
within 15% of its limit a limit 15% lower before the repair, in two passes
so that the buffers of the first pass count too. Five pins and one new
buffer were repaired; the worst load at sign-off is now 293.1 fF of 300
(``max_cap2932/X``).

Before and after
----------------

Both columns are sign-off runs on the same partition layout. "Before" is the
layout of commit ``eb18d09``, built again and run with ``--only power,ir``
(the same drop as its whole run). "After" is the whole sign-off run recorded
in ``runs/signoff.csv``. Drop is at 1.0 x peak against the top's 0.96% share;
current density is at 1.25 x peak against the DC limit, from ``make maps``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - PDN-0110 warnings of the grid step
     - 48
     - 0
   * - worst static drop, VDD
     - 0.915%, clock buffer at (202.5, 97.8)
     - 0.909%, clock buffer at (432.1, 128.2)
   * - worst static drop, VSS
     - 0.670%, ``u_partition2``'s node
     - 0.669%, ``u_partition2``'s node
   * - VDD drop in the strip, worst in each 475 um from the west
     - 0.915, 0.903, 0.905, 0.912, 0.914, 0.884, 0.869, 0.857%
     - 0.909, 0.898, 0.903, 0.902, 0.899, 0.873, 0.860, 0.844%
   * - worst current density, VDD
     - 23.1%, TopMetal2 at the east tap, y = 568.78 um
     - 23.1%, same place
   * - worst current density, VSS
     - 30.9%, Metal1 rail at (19.1, 170.1)
     - 33.4%, same place
   * - setup and hold slack (sign-off)
     - +0.253 ns, +0.041 ns
     - +0.297 ns, +0.105 ns
   * - worst load at the slow corner (sign-off)
     - under the limits
     - 293.1 fF of 300

The straps now meet their rails, but the drop barely moved. The VDD drop is
a level of 0.84 to 0.91% along the whole strip, above the partitions' own
VDD nodes (0.63 to 0.69%), while the strip's VSS lies at 0.36 to 0.53%,
below the partitions' VSS nodes. So the missing vias under one strap were
not the cause of the top's thin VDD margin. The strip has no tap of its own
and takes its supply through the TopMetal1 straps of the channels and side
margins from the TopMetal2 straps of the side taps, and the VDD taps' straps
(y = 208.78 and 568.78 um) lie farther from the strip than the VSS taps'
(188.78 and 588.78 um). Whether that explains the difference was not tested.
The VSS density on the rail at the west end rose from 30.9 to 33.4%, still
under half the 70% allowed; why it rose was not traced.

Unchecked
---------

The cause of the strip's VDD level and of the rise in VSS density was not
traced, and no change to the taps or straps was tried. The drop stays at 0.909% against the 0.96% share.
