Stricter antenna deck on the top
================================

Sign-off's antenna check reads the router's wires, and the kit's antenna deck
counts a driver that only a higher metal joins. The partitions' abstract
states no gate behind their inputs, so the top puts a diode beside every
partition input instead. To see whether that covers the long wires into the
partitions, the kit's antenna deck was run once on the top's final GDS in a
stricter form, made at run time and not kept in the project: a net is taken
as protected only by a diode of over 0.16 um2, and the partitions are read as
drawn, not as abstracts.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Time
     - Markers
   * - ``strict-antenna-top``
     - the top's final GDS with the boundary-scan register and the cut strip
       rows, partitions drawn in
     - 14 minutes, one thread
     - 0
   * - ``strict-antenna-top-2``
     - the top's final GDS with the strip's row cuts between the TopMetal1
       straps (2026-12-21, GDS of the whole runs recorded on 2026-12-20),
       partitions drawn in
     - 12 minutes, one thread
     - 0
   * - ``strict-antenna-top-3``
     - release 1.1's top GDS after the library update's ECO (2026-12-21, GDS
       of the whole runs of the new configurations), partitions drawn in
     - 16 minutes, one thread
     - 0
   * - ``strict-antenna-top-4``
     - the 125 MHz grade's top GDS (2026-12-21, commit c1ca70d's layout,
       final DEF sha256 ``d27da7d0``), partitions drawn in
     - 19 minutes, one thread
     - 0
   * - ``strict-antenna-top-5``
     - the recovered grade's top GDS (2026-12-22, commit e07b078's layout,
       final DEF sha256 ``2ae943ed``), partitions drawn in, by the kit's
       deck alone (``run_drc.py --antenna_only``)
     - 13 minutes, one thread
     - 0
   * - ``strict-antenna-top-6``
     - release 1.4's top GDS (2026-12-22, commit 55c6f33's layout, final DEF
       sha256 ``524049d5``), partitions drawn in, by the stricter deck
     - 19 minutes, one thread
     - 0
   * - ``strict-antenna-top-7``
     - release 1.5's top GDS (2026-12-23, the GDS of run ``release-1.5``,
       final DEF sha256 ``e5390e9a``), partitions drawn in, by the stricter
       deck
     - 25 minutes, beside the release run
     - 0

The report databases held no item. The run is a one-off look, not a check
that the build repeats, and the partition's own GDS was not given it.
