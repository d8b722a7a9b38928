Latch-up rules at the top
=========================

The top's whole sign-off run ``top-route-4`` ended its DRC with an error: the
kit's latch-up rules (LU.c and LU.c1), one of the six parts of the extra
rules, had not finished after 180 minutes. The top has fewer than 10,000
cells of its own, so sign-off runs the extra rules there whatever the
configuration says, each part flat on one core. The configuration set no
``patience``, so the 180 minutes were the command's own time-out for a die of
this size; the "patience = 3" in its message is its advice, not the setting of
that run. The partitions are not checked again at the top: each has passed
DRC in its own run on the same GDS, and the top's copy of the layout leaves
them out.

Measurement
-----------

The same deck part was run again, as sign-off's log shows it (``klayout -b``,
flat, one thread), on that run's GDS with no time-out, beside other work.
The deck was also run with KLayout's profiler on clips of the same GDS.

.. list-table::
   :header-rows: 1

   * - Layout
     - Latch-up part, flat, one thread
     - Of which the tie check (``ext_interacting``)
   * - one partition alone (900 um rows)
     - 371 s
     - 224 s
   * - top, west quarter of the strip (rows cut at 950 um)
     - 437 s
     - 354 s
   * - top, west half of the strip (rows cut at 1,900 um)
     - 2,496 s
     - 1,916 s
   * - top, whole die (rows 3,791 um long), run ``top-route-4``'s GDS
     - 13,586 s (3 h 46 min), no marker
     - not profiled

The whole run finished after 3 h 46 min with no marker, so a patience of 2
would have let it pass, but the top's whole run would then have taken over
four hours and a whole ``make signoff`` more than a session. Doubling the
length of the rows multiplied the time by 5.4. Every cell of a
row, fillers included, draws its well ties from edge to edge, so the ties of
a filled row merge into one polygon the length of the row, and every filler
butts a diffusion against it: a tie of the strip had 28,340 points over
3.8 mm. The rules compare each diffusion with the whole tie that it touches,
so the time grows with the product of both counts, each in proportion to the
row's length. The strip's 44 rows ran the whole width of the die, with
140,350 fillers in all.

Fix
---

The strip's rows are cut into segments of at most 474.7 um, with a gap of
1.92 um (four sites) between them, and the rows beside and above the
partitions, where the top places no cell, are removed (368 row segments in
all). A tie is now at most 3,964 points long. No cell that the layout needs
is left out: the gaps hold no cell, the cells keep their rails, and each
segment meets several TopMetal1 straps. The floorplan script prints the
segments.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Latch-up part
     - Whole DRC
   * - ``top-route-4``
     - 46 of 3,791 um, and rows in the channels and margins
     - not finished after 180 minutes; 3 h 46 min alone, no marker
     - error (time-out)
   * - ``top-drc-segmented``
     - 368 segments of at most 474.7 um
     - 1,173 s, no marker
     - 1,407 s, no marker

The run ``top-drc-segmented`` (``signoff run --only drc`` on the top with
the boundary-scan register, beside the partition's own passing DRC and LVS)
ended::

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 1173.39 seconds
   FAIL  drc          3 of 4 items passed, 1407 s
         fail pending/*: nothing fails under the pending row meltwater:drc: remove the row

so the row was removed from ``signoff/pending``. The configuration now sets
``patience = 1``: the whole DRC takes under a quarter of the command's 180
minutes even on a loaded machine.

Unchecked
---------

The profiles ran beside other jobs on a loaded machine (load average 15 to
24 on 15 cores), so their times are an upper bound.

The first cut, at x = 478 um, falls under a TopMetal1 strap, which then has
no via to the rails there (48 PDN-0110 warnings of the top's grid step). The
top's worst static drop, 0.915% on VDD against its 0.96% share, now lies in
that first segment, at the west end of the strip. The cuts have since been
moved between the straps, which changed the drop by under 0.02 points (run
record "Strip row cuts between the TopMetal1 straps").
