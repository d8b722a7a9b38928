Area and repair recovery of the 125 MHz grade's top
===================================================

Release 1.2 closed the grade's top with more repair cells than logic. The
recovery builds the top again on the same floorplan, partition (final DEF
sha256 ``cf41d3db``) and RTL, with the cause of each group of repairs taken
out where the reports showed one. Repair cells fell from 6,782 to 2,274 and
the top's cell area from 206,838 to 135,634 um2, with setup and hold still
above the grade's goals.

.. image:: grade_125mhz_repairs_1.2.png

*Release 1.2: the strip under the partitions, cut into four segments drawn
west (top) to east, with the repair cells marked: design repair red, setup
repair orange, hold blue, the boundary-scan splits green. Drawn by
``make grade-repair-picture`` from release 1.2's final DEF (sha256
``d27da7d0``, rebuilt from commit ``f1486d3``).*

.. image:: grade_125mhz_repairs_1.3.png

*The recovered top, drawn the same way from the final DEF of commit
``7c3a7e9`` (sha256 ``2ae943ed``).*

Census
------

``scripts/repair_census.py`` (``make grade-repair-census``) counts the
repair cells of a final DEF by the name that each repair step gives its
cells, traces every chain of them up to the cell or port that drives it and
down to the pins that it feeds, and takes the top's own power from
sign-off's ``power/instances.tsv`` of the same layout. It fails above the
grade's goal of 3,400 cells, and ``make grade-repair-census-faults`` sees it
fail on a DEF with every repair cell placed twice and on one with a cell that
no LEF gives.

.. list-table:: Repair cells of the top by kind
   :header-rows: 1

   * - Kind
     - Release 1.2 (run ``recovery-base``)
     - Recovered (run ``recovery-f``)
   * - ``wire``, ``load_slew``, ``max_cap``, ``fanout`` (design repair)
     - 2,326, 1,060, 36, 96 (59,794 um2)
     - 6, 87, 52, 233 (3,133 um2)
   * - ``rebuffer`` (setup repair)
     - 1,150 (9,290 um2)
     - 1,150 (8,488 um2)
   * - ``hold``
     - 1,930 (18,999 um2)
     - 562 (5,494 um2)
   * - ``scan_port_split``
     - 184 (1,350 um2)
     - 184 (1,335 um2)
   * - all repair cells
     - 6,782 (89,432 um2)
     - 2,274 (18,451 um2)
   * - design repair on nets from a partition's pin
     - 2,228
     - 68
   * - hold chains ending at scan inputs (``SCD``) or scan enables (``SCE``)
     - 665 and 795 pins
     - 7 and none

The release 1.2 row is the rebuilt layout of commit ``f1486d3``, whose final
DEF equals release 1.2's. The count of design repair on partition nets
follows each chain to the partition pin that drives it; the earlier record
counted 2,465 by the nets that it read, so the two methods differ by 237
cells.

Design repair
-------------

At the slow corner the routed repair of release 1.2 buffered 1,882 nets,
although none broke a slew, capacitance or fanout limit there::

   [INFO RSZ-0037] Found 342 long wires.
   [INFO RSZ-9972] Found 1841 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 2149 buffers in 1882 nets.

These are the router's cures against crosstalk on nets into hardened blocks
and wires over them, which it makes without being asked (tools/README.rst).
No limit of the grade asks for them, sign-off has no noise check, and the
partition's abstract blocks every routing layer up to TopMetal1, so no top
wire runs over a partition. With the cures left out the same stage buffered
16 nets, and sign-off's electrical check, which holds every pin to Liberty's
and the constraints' slew and load limits (the partitions' pins included),
still passed. Crosstalk stays unchecked at the top, as it was before.

What remains follows from the wires. The long nets of the recovered top (389
nets over 800 um, 477 mm in all) carry 0.177 fF/um and 0.93 ohm/um with
their vias in the router's extraction. A partition's readout pin may drive
0.3 pF, about 1,700 um of such wire, whose Elmore delay is 0.24 ns at its
end, so a net from a partition needs a buffer only where it runs further than
about 1,500 um. That leaves 68 design-repair cells on nets from the
partitions' pins, on 66 nets, with the cells of each chain spread over
441 um at the median.

Metal2 to Metal5 have the same sheet resistance (0.103 ohm/sq) and
thickness (0.45 um), so a strip net gains no resistance by moving up among
them. TopMetal1 runs north to south and TopMetal2 carries the grid, so
neither serves the strip's east-west nets. Attempt ``recovery-e`` still gave
the 340 nets over 800 um Metal4 and Metal5 alone. They went to 81% Metal5
(54% before), the hold cells rose by 104, setup fell to +0.056 ns, and
``u_partition3/scan_mode`` broke its slew limit (2.71 ns against 2.507 ns).
The attempt was dropped.

``u_readout_merge`` (x = 1,742 to 2,053 um) has 128 nets to the four
partitions and 66 to the boundary-scan cells of the readout pins at x =
1,836 to 1,963 um. The partitions' wire is shortest anywhere between
partitions 1 and 2, and the readout pins lie there, so the merge sits where
its data flow wants it. ``u_register_file`` (x = 65 to 343 um) has 88 nets
to the frame sequencer and 78 to the AHB slave, both at the west end, and 71
to the four partitions, which carry the BIST status and are static in
operation. It stays at the west end.

Hold
----

Release 1.2's routed hold passes aimed at 0.20 ns in the functional mode and
0.25 ns in scan shift at the fast corner, and at 0.40 ns in scan shift at the
slow corner. Sign-off read hold at most 0.022 ns below those sessions
(runs/grade_125mhz_top.rst), so every pass now aims at the goal of 0.09 ns
plus 0.022 ns, rounded up to 0.115 ns. The boundary-scan captures' second
round keeps that aim and its buffers.

An aim of 0.12 ns (attempt ``recovery-b``) put a ``sg13g2_buf_1`` on
readout_ready's capture, which its session read just under the aim. Sign-off
read that capture's hold at +0.108 ns without the buffer and its functional
setup at +0.023 ns with it, under the goal of +0.10 ns. At 0.115 ns the
capture keeps no buffer (+0.132 ns of setup).

At the slow corner the scan-shift hold reads +0.342 ns at worst with no
padding at all, so the 0.40 ns aim only added 91 cells (``recovery-d``
against ``recovery-f``).

The scan chains' hops and the scan enable no longer take hold cells (7 scan
inputs and no scan enable lie behind a hold chain), so the chains' stitching
order was left as it is. Of the 562 hold cells, 315 come from the captures'
second round, on the paths from the input ports to the boundary-scan
register in scan shift, and 154 from the clock-tree stage, which release 1.1
shares.

Setup repair
------------

The 1,150 ``rebuffer`` cells are not the routed stages' work. Timing-driven
placement leaves 1,176 of them, and the clock-tree and routing stages, which
release 1.1 shares, keep 1,150. The routed slow pass, whose setup margin is
0.15 ns, found one endpoint under it, readout_ready's capture at 0.118 ns in
its own reading, and made no move there or anywhere else, so its margin does
not bear on the count.

Placement without the placer's buffering (attempt ``recovery-c``, with
``-keep_resize_below_overflow 0``) left 680 of them, but the core tree that
followed reached the reference register 0.28 ns later, and readout_ready's
capture fell to +0.048 ns. The attempt was dropped.

The core tree
-------------

The core tree has 710 sinks and 11 levels behind the clock mux, with latency
from 0.97 ns (the partitions' clock pins) to 2.69 ns (the top's registers).
Each partition adds 1.568 ns inside its own tree. For the partitions'
registers to meet the top's, which every path between the strip and the
partitions needs, the top's registers must wait that much behind the
partitions' pins, and the tree's balance stage found them together at 2.89
to 2.99 ns against the top's mean of 2.94 ns, with one or two ``sg13g2_buf_2``
at each partition pin. The depth is therefore what the balance with the
partitions needs, and the tree was not changed. The price is readout_ready's
input budget, which counts from the reference register's latency
(runs/grade_125mhz_top.rst, section readout_ready's capture).

Attempts
--------

Each row was built from release 1.2's routed database by the changed stages,
at 4 threads, and read by sign-off's slack, electrical, clocks and placement
checks (``--only``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repair cells
     - Cell area (um2)
     - Setup (ns)
     - Hold (ns)
     - Result
   * - ``recovery-base``
     - release 1.2's stages (commit ``f1486d3``)
     - 6,782
     - 206,838
     - +0.138
     - +0.102
     - release 1.2
   * - ``recovery-a``
     - crosstalk cures left out in the routed stages
     - 3,724
     - 149,849
     - +0.126
     - +0.103
     - kept
   * - ``recovery-b``
     - a, and every fast hold pass at 0.12 ns
     - 2,396
     - 136,570
     - +0.023
     - +0.103
     - dropped: readout_ready's capture took a buffer
   * - ``recovery-c``
     - d, and placement without the placer's buffering
     - 1,928
     - 139,057
     - +0.048
     - +0.093
     - dropped: the tree's latency at the reference register rose 0.28 ns
   * - ``recovery-d``
     - a, and every fast hold pass at 0.115 ns
     - 2,365
     - 136,383
     - +0.132
     - +0.098
     - kept
   * - ``recovery-e``
     - d, and the 340 nets over 800 um on Metal4 and Metal5
     - 2,480
     - 137,989
     - +0.056
     - +0.103
     - dropped: a slew miss at ``u_partition3/scan_mode``
   * - ``recovery-f``
     - d, and the slow scan-shift pass at 0.115 ns
     - 2,274
     - 135,634
     - +0.132
     - +0.098
     - committed (``7c3a7e9``)

Before and after
----------------

.. list-table:: Sign-off's checks on the final DEF (``--only``)
   :header-rows: 1

   * - Figure
     - Release 1.2 (``recovery-base``)
     - Recovered (``recovery-f``)
   * - repair cells
     - 6,782
     - 2,274
   * - cell area
     - 206,838 um2
     - 135,634 um2
   * - setup, func slow
     - +0.138 ns (readout_ready's capture)
     - +0.132 ns (readout_ready's capture)
   * - hold, fast
     - +0.102 ns
     - +0.098 ns (shift, ahb_hwdata[7]'s capture)
   * - top's own power over the peak window, partitions and SRAMs left out
     - 7.449 mW
     - 7.355 mW
   * - electrical, clocks, placement
     - pass
     - pass

The release run of commit ``cf9fd29`` (run ``release-1.3``) built the same
final DEF, and its census step, on the whole run's power table, gave the same
counts and 7.355 mW.

The top's own power changes little because the repair cells sit mostly on
readout and scan nets, which barely toggle in the accumulation window: in
release 1.2 they drew 0.13 mW of the 7.449 mW, and the logic and the clock
tree the rest.

What stays open
---------------

The top's crosstalk is not checked, and its cures are now left out; a
neighbour's switching on a long strip net is therefore not bounded by any
check of the project. The partitions' pins meet their slew limits.

Hold in scan shift at the fast corner is +0.098 ns, 0.008 ns above the goal,
on a boundary-scan capture that the second round left just over its aim.

The route stage's hash covers the clock-tree stage's DEF, not its database,
and the crosstalk setting lives in the database only. A build that keeps an
older route therefore keeps its cures. A clean build has none of this, and
a trial build here once kept the older route until its hash was removed.
