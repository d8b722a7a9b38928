Meltwater-SFE integration notes
===============================

``meltwater`` is hardened as one block of 3,798.24 x 1,519.30 um, a 2.5:1
outline fixed at RTL freeze (Specification, section Floorplan). It holds four
placed instances of the hardened ``lane_partition`` (909.6 x 1,315.44 um,
``u_partition0`` to ``u_partition3`` from west to east) in a row, and its own
logic in a strip along the south edge. The chip places the block with its
south edge against the link and readout hub, which owns both wide
interfaces, and feeds it from the chip grid through TopMetal2 taps on the
other three edges. Signals route on Metal1 to Metal5 and supplies on
TopMetal1 and TopMetal2. Port behaviour is defined in the Interface.

Release 1.5
-----------

Release 1.5 is the released design at 117.5 MHz. Its partition is release
1.1's: release 1.0's layout, timed with the kit's own standard-cell Liberty,
revision 0.1.4, in place of the flow platform's copy, revision 0.1.3, and
repaired for it by an ECO on its final database (run record "Library update
to the kit's cell Liberty 0.1.4"). Its top is laid out again from synthesis
on that partition's views, with the mended readout merge and AHB-Lite slave
(run records "Release 1.4" and "Release 1.5"). For the chip's top owner:

* Every timing view, hand-off SDC and the flat timing name revision 0.1.4,
  and so does ``MANIFEST.txt``, which also names where each level's layout
  comes from.
* Pins, pin order, outline, supply taps and grid are those of release 1.0 at
  both levels, and the partition's placement and clock tree too. The
  partition's ECO added 157 cells named ``eco_*``, resized 83 cells and moved
  54 logic cells along their rows. The top's cells, routes and clock trees
  are new, so no view of the top from an earlier release may be reused.
* With ``readout_ready`` held high the beats of a readout leave on 4,096
  consecutive cycles, and an IDLE or BUSY on the block held through a fabric
  reset gets OKAY, also at the end of the power-up reset whatever
  ``ahb_hready`` does during it (Interface, sections Operations and
  Resets).
* The partition's worst slack at sign-off is setup +0.352 ns and hold +0.110
  ns, and its mean clock arrival at its ``core_clk`` pin 1.362, 0.869 and
  0.584 ns at the slow, typical and fast corners.
* The top's mean clock arrivals at the slow, typical and fast corners are
  ``core_clk`` 2.991, 1.917 and 1.295 ns, ``fabric_clk`` 2.811, 1.753 and
  1.189 ns, and ``tck`` 2.890, 1.856 and 1.278 ns in ``func`` and 2.954,
  1.889 and 1.285 ns in ``shift`` (figures ``clock_arrival_*`` of release
  1.5's run). They replace those of section Clock latency, which are release
  1.0's.
* Power at the peak window is 50.48 mW for each partition and 209.1 mW for
  the block, and the static drop at the top 0.939% on VDD and 0.672% on VSS
  at 1.0 x peak. ``make current-density`` finds the top's worst at 39.9% of
  the DC limit at 1.25 x peak, on a cell's Metal1 pin in the strip, and the
  partition's at 19.9%. The sections below give release 1.0's figures where
  this list does not.

Speed grade at 125 MHz
----------------------

The 125 MHz grade runs ``core_clk`` at 8.0 ns and is a layout of its own,
built from synthesis on release 1.1's floorplan (``make grade``, folders under
``build/grade_125mhz/``, specification section Speed grade at 125 MHz). For
the chip's top owner:

* Pins, pin order, outlines, macro places, supply taps, ``fabric_clk``,
  ``tck``, the port budgets and the cell Liberty revision 0.1.4 are those of
  release 1.1. The function is the same; the only RTL difference is the
  parser's table clock gate, split into 40 gates
  (``grade_125mhz/rtl/table_gates.patch``), which is invisible at the ports.
* Every cell placement, route and clock tree is new, so no release 1.1 view
  may be reused for the grade: take the views, SDC, SPEF and maps of
  ``make grade-handoff``, whose ``MANIFEST.txt`` names the grade, the commit
  and the Liberty revision.
* Release 1.3 lays out the grade's top again and keeps its partition. The
  partition's views of release 1.2 still hold, and the top's do not.
* Releases 1.2 and 1.3 were made before releases 1.4 and 1.5 and do not
  carry their mends. A readout of the grade leaves two idle cycles after
  beats 1,023, 2,047 and 3,071 with ``readout_ready`` high, and an IDLE on
  the block held through a fabric reset gets the two-cycle ERROR.
* The top's grid adds a TopMetal1 bridge beside the VDD strap of each channel
  and side margin, between the strip's top VDD TopMetal2 strap (y = 168.78
  um) and the next one above (y = 208.78 um). The taps are unchanged.
* The partition's mean register clock latency from its ``core_clk`` pin is
  1.568 ns at the slow corner (release 1.1: 1.362 ns), from the grade's
  final stage (``final/clock_latency.txt``). The top's tree is balanced to
  it.
* The top's mean clock arrivals at the slow, typical and fast corners are
  ``core_clk`` 3.087, 1.937 and 1.269 ns, ``fabric_clk`` 2.931, 1.828 and
  1.241 ns, and ``tck`` 2.890, 1.856 and 1.276 ns in ``func`` and 3.014,
  1.905 and 1.275 ns in ``shift`` (figures ``clock_arrival_*`` of release
  1.3's run, commit cf9fd29; release 1.2's were within 0.011 ns of these).
* The top's repairs put 2,274 cells into its strip in release 1.3 (6,782 in
  release 1.2): 378 in design repair, 1,150 for setup, 562 for hold and 184
  that split the boundary-scan nets (runs/grade_125mhz_recovery.rst). The
  top's cells cover 135,634 um2 and draw 7.355 mW over the peak window,
  partitions and SRAMs left out. The power over the grade's peak window, its
  IR drop and the current density are in Meltwater-SFE releases, section
  Release 1.3, from the grade's release run.
* readout_ready's boundary-scan capture is the top's worst setup path
  (+0.132 ns against the goal of +0.10 ns), because its input budget counts
  from the top tree's latency at the reference register. A later change to
  the top's tree or to that input's budget must keep it in view.

Every figure below names the build step, ``make`` target or run that gave
it. Sign-off figures come from each level's latest whole sign-off run, named
by its report (``build/signoff/<level>/report.json``) and the time at which
the report was written.


Pins
----

The block has 338 signal pins, 203 on the south edge and 135 on the west
edge, and none on the north or east edge. A south pin is a Metal2 rectangle
of 0.2 x 0.8 um at a pitch of 1.92 um (four tracks). A west pin is a Metal3
rectangle of 0.8 x 0.2 um at a pitch of 1.26 um (three tracks). The top's
floorplan step (``make top-floorplan``) prints the x range of each south
group and the y range of the west pins in
``build/meltwater/layout/floorplan.log``, and the abstract
``build/meltwater/views/meltwater.lef`` (``make top-views``) holds every
pin, from which the west groups' ranges are taken.
Coordinates are pin centres in the block's own frame.

South edge
~~~~~~~~~~

The south edge follows the hub's port order. Each lane group sits under its
partition's ``lane_data`` pins, and the readout group at the middle of the
die.

.. list-table:: South pin groups, west to east
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Pins
     - x of the first and last pin
   * - lane 0
     - ``lane0_valid``, ``lane0_ready``, ``lane0_data[0]`` to ``[31]``
     - 34
     - 364.80 to 428.16 um
   * - lane 1
     - ``lane1_valid``, ``lane1_ready``, ``lane1_data[0]`` to ``[31]``
     - 34
     - 1,314.24 to 1,377.60 um
   * - readout
     - ``readout_valid``, ``readout_last``, ``readout_ready``,
       ``readout_data[0]`` to ``[63]``
     - 67
     - 1,836.00 to 1,962.72 um
   * - lane 2
     - ``lane2_valid``, ``lane2_ready``, ``lane2_data[0]`` to ``[31]``
     - 34
     - 2,263.68 to 2,327.04 um
   * - lane 3
     - ``lane3_valid``, ``lane3_ready``, ``lane3_data[0]`` to ``[31]``
     - 34
     - 3,213.12 to 3,276.48 um

West edge
~~~~~~~~~

The west pins run north from y = 13.02 um to 181.86 um, beside the west end
of the strip where the control logic sits. ``tdo_en``, added with the
boundary-scan register, sits between ``tdo`` and ``scan_mode``.

.. list-table:: West pin groups, south to north
   :header-rows: 1

   * - Group
     - Pins, south to north
     - Pins
     - y of the first and last pin
   * - AHB-Lite and interrupt
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` and
       ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``,
       ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[0]`` to ``[31]``, ``irq``
     - 87
     - 13.02 to 121.38 um
   * - clocks and resets
     - ``fabric_clk``, ``fabric_rst_n``, ``core_clk``, ``core_rst_n``
     - 4
     - 122.64 to 126.42 um
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``
     - 6
     - 127.68 to 133.98 um
   * - scan
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[17]``,
       ``scan_out[0]`` to ``[17]``
     - 38
     - 135.24 to 181.86 um


Port budgets
------------

The block's constraints assume that every input is driven by an
sg13g2_buf_4 and that every output drives 15 fF. The hub, the fabric and the
tester get the share of each period below, on each side. A budget counts
from the mean clock arrival at the block's own registers, so the chip's
timing must add the block's clock latency (section Clock latency).

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the block, each way
   * - ``lane*``
     - ``func``
     - ``core_clk``
     - 3.4 ns
   * - ``readout_*``
     - ``func``
     - ``core_clk``
     - 3.8 ns
   * - ``ahb_*``, ``irq``
     - ``func``
     - ``fabric_clk``
     - 6.8 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - both
     - ``tck``
     - 16.0 ns
   * - ``scan_in[0]`` to ``[16]``, ``scan_out[0]`` to ``[16]``
     - ``func``
     - ``core_clk``
     - 1.0 ns
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``func``
     - ``fabric_clk``
     - 7.5 ns
   * - every other port
     - ``shift``
     - ``tck``
     - 16.0 ns

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and their
budget counts from the rising edge at which the chip's TAP controller or
tester samples them. The resets have no budget, because each is asserted
asynchronously and released inside the block (section Resets).


Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 117.5 MHz (8.51 ns), asynchronous to the others
   * - ``fabric_clk``
     - 66 MHz (15.15 ns), the AHB-Lite clock
   * - ``tck``
     - at most 25 MHz (40 ns), the TAP clock, and the scan clock in
       ``shift``

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized, so the chip need not relate them.

Clock latency
~~~~~~~~~~~~~

The top's trees balance the core, fabric and TAP registers with each
partition's registers, which lie behind the partition's ``core_clk`` pin. At
the top's clock-tree step (``make top-cts``, slow corner, placement
parasitics) the top's core registers arrive at 2.785 ns, each partition's
registers at 2.782 to 2.817 ns, the fabric registers at 2.756 ns and the
TAP's at 2.762 ns.

Sign-off measures the mean arrival at the registers of each clock port on the
final layout. The timing views give, as ``min_clock_tree_path`` and
``max_clock_tree_path``, the earliest and latest arrival at a register
against the transition at the clock pin. Their figures below are read at the
tables' point of 0.0966 ns, for the edge at which the registers capture.

.. list-table:: Clock latency at the top's clock ports, ns
   :header-rows: 1

   * - Clock port, mode
     - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, ``func``
     - mean arrival (sign-off)
     - 3.073
     - 1.975
     - 1.335
   * - ``core_clk``, ``func``
     - earliest and latest (timing view)
     - 2.255 to 3.170
     - 1.514 to 2.098
     - 1.069 to 1.456
   * - ``fabric_clk``, ``func``
     - mean arrival (sign-off)
     - 2.704
     - 1.687
     - 1.145
   * - ``fabric_clk``, ``func``
     - earliest and latest (timing view)
     - 2.708 to 2.770
     - 1.701 to 1.745
     - 1.158 to 1.191
   * - ``tck``, ``func``
     - mean arrival (sign-off)
     - 2.835
     - 1.866
     - 1.312
   * - ``tck``, ``func``, rising edge
     - earliest and latest (timing view)
     - 2.488 to 2.695
     - 1.638 to 1.785
     - 1.156 to 1.277
   * - ``tck``, ``func``, falling edge
     - earliest and latest (timing view)
     - 3.707 to 3.822
     - 2.484 to 2.574
     - 1.741 to 1.821
   * - ``tck``, ``shift``, every register
     - mean arrival (sign-off)
     - 2.975
     - 1.922
     - 1.319

The mean arrivals are the figures ``clock_arrival_*`` of the top's whole
sign-off run (report of 2026-12-20 20:10 UTC, verdict PASS). The views are
``build/meltwater/views/meltwater_{slow,typ,fast}.lib`` (``make top-views``),
written from the final layout, each corner in a session of its own. The
falling edge of ``tck`` clocks ``tdo``, ``tdo_en`` and the boundary-scan
register's update stages, and sign-off's mean for ``tck`` counts the
registers of both edges. Sign-off drives each clock port as the constraints
give (an sg13g2_buf_4), so its means need not fall within the views' range at
the transition chosen here.

.. list-table:: Clock latency at the ``core_clk`` pin of ``lane_partition``, ns
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - mean arrival at the registers (sign-off)
     - 1.362
     - 0.869
     - 0.584
   * - mean arrival at the scan flops (final step)
     - 1.411
     -
     -
   * - earliest and latest (timing view)
     - 0.769 to 1.527
     - 0.534 to 0.979
     - 0.392 to 0.657

The sign-off means are the figures ``clock_arrival_*`` of the partition's
whole sign-off run (report of 2026-12-20 19:42 UTC, verdict PASS), the same
in ``func`` and ``shift``. The partition's final step (``make final``)
writes the mean over its 2,156 scan flops to
``build/lane_partition/final/clock_latency.txt``, at the slow corner only,
and the top's clock-tree step balances the partitions' pins with it. The
views are ``build/lane_partition/views/lane_partition_*.lib``
(``make views``).


Resets
------

Each domain has its own reset, and each may be asserted alone while the rest
of the chip runs. The Interface, section Resets, gives the outcome at every
port. What the chip must do is summarized below.

``core_rst_n`` and ``fabric_rst_n``
  Both are active low, asserted asynchronously and released inside the
  block by two flops of the domain's own clock. The clock must run for at
  least three cycles while the reset is low, and ``core_rst_n`` must also
  stay low for at least one ``fabric_clk`` cycle. No reset synchronizer is
  needed outside.

Core reset alone
  The lanes hold ``laneN_ready`` low, and words accepted before the reset
  and not yet decoded are lost, so the hub must start again at the first
  frame of a new run. A readout in progress ends without ``readout_last``,
  and the hub must drop the beats it has taken. Core registers answer ERROR
  during the reset and for seven ``core_clk`` cycles after it. CONFIG,
  BIST_RESULT and BIST_ADDRESS read 0 afterwards, and so does STATUS except
  bit 4 (refused). A reset during an operation leaves the counts undefined,
  so software then runs a clear pass or a readout before the next run.
  The fabric side, ``irq`` and the TAP keep working, and a BIST start from
  the TAP is ignored.

Fabric reset alone
  The slave gives wait states and takes no transfer. A transfer held across
  the reset ends with the two-cycle ERROR once the reset ends, and an IDLE or
  BUSY whose data phase spans the reset gets OKAY. A write to a
  core register among them has taken effect once if the core had taken its
  request, and otherwise not at all, so the ERROR does not tell whether the
  write was performed. ``irq``, IRQ_STATUS and IRQ_ENABLE read low and 0,
  so software enables its interrupts again. Address phases from the fourth
  ``fabric_clk`` edge after the release are served normally. The core, the
  lanes and the readout go on.

Core and fabric resets together
  Each side behaves as above, with one exception at the AHB-Lite port. A
  transfer sampled at the second-last ``fabric_clk`` edge before
  ``fabric_rst_n`` rises, or earlier, is forgotten if ``core_rst_n`` is low
  at a later edge of the fabric reset. Its data phase ends with OKAY and the transfer has no effect, so a
  master that runs while both resets are asserted must treat its transfers
  to the block as lost. An IDLE or BUSY held through the power-up reset gets
  OKAY whatever ``ahb_hready`` does during the reset, so an interconnect may
  route this slave's HREADYOUT to HREADY from power-up.

TAP reset alone
  ``trst_n`` is active low and asynchronous both ways, with no synchronizer,
  so the first ``tck`` edge after it rises already moves the TAP. It puts the
  TAP in Test-Logic-Reset with IDCODE selected, ``tdo`` and ``tdo_en`` low
  and the boundary-scan update stages cleared, which gives every pin back to
  the core. A BIST start not yet taken by the core is dropped. ``trst_n``
  must be low at power-up, for example driven from the chip's power-on
  reset, and may be held low when the TAP is not used. Until ``trst_n`` or
  Test-Logic-Reset clears the TAP, EXTEST may be selected and every
  functional output driven from an update stage.


Supply taps and grid
--------------------

Each rail (VDD, VSS) enters at six TopMetal2 taps: two on the north edge and
two on each side edge, in the southern half nearest the strip. The south
edge has none. Every tap is a 12 x 12 um square of TopMetal2 at the block's
edge, and it is the only supply pin of the block. The top's grid step
(``make top-grid``) prints every tap in ``build/meltwater/layout/grid.log``,
the abstract has the same boxes, and the top's sign-off configuration feeds
each rail at exactly the six centres below.

.. list-table:: Supply taps, TopMetal2, 12 um wide
   :header-rows: 1

   * - Rail
     - Edge
     - Box (x0, y0) to (x1, y1), um
     - Centre, um
   * - VDD
     - north
     - (922.00, 1,507.30) to (934.00, 1,519.30)
     - (928.00, 1,513.30)
   * - VSS
     - north
     - (962.00, 1,507.30) to (974.00, 1,519.30)
     - (968.00, 1,513.30)
   * - VDD
     - north
     - (2,822.00, 1,507.30) to (2,834.00, 1,519.30)
     - (2,828.00, 1,513.30)
   * - VSS
     - north
     - (2,862.00, 1,507.30) to (2,874.00, 1,519.30)
     - (2,868.00, 1,513.30)
   * - VSS
     - west
     - (0.00, 182.78) to (12.00, 194.78)
     - (6.00, 188.78)
   * - VDD
     - west
     - (0.00, 202.78) to (12.00, 214.78)
     - (6.00, 208.78)
   * - VDD
     - west
     - (0.00, 562.78) to (12.00, 574.78)
     - (6.00, 568.78)
   * - VSS
     - west
     - (0.00, 582.78) to (12.00, 594.78)
     - (6.00, 588.78)
   * - VSS
     - east
     - (3,786.24, 182.78) to (3,798.24, 194.78)
     - (3,792.24, 188.78)
   * - VDD
     - east
     - (3,786.24, 202.78) to (3,798.24, 214.78)
     - (3,792.24, 208.78)
   * - VDD
     - east
     - (3,786.24, 562.78) to (3,798.24, 574.78)
     - (3,792.24, 568.78)
   * - VSS
     - east
     - (3,786.24, 582.78) to (3,798.24, 594.78)
     - (3,792.24, 588.78)

The north taps are pairs 40 um apart around x = width / 4 and
x = 3 x width / 4, on a 4 um grid, and the side taps lie on the straps nearest
y = height / 8 and y = 3 x height / 8.

Inside the block, TopMetal2 straps run east to west across the whole die,
12 um wide, with VDD and VSS alternating every 20 um, so each rail has a
pitch of 40 um and neighbouring straps are 8 um apart. The VDD straps are
centred at y = 8.78 + 40k um and the VSS straps at y = 28.78 + 40k um,
37 of each, up to 1,448.78 um (VDD) and 1,468.78 um (VSS). The northmost
straps lie below the top of the partitions' TopMetal1 supply pins, so every
strap crosses those pins and has vias down to them. A side tap is the end of
a strap at the die's edge. A north tap is an upright stub, 12 um wide, from
its rail's northmost strap to the north edge, and the block's pin is its last
12 um. These sizes are set in the top's grid settings and built by ``make
top-grid``.

The chip's grid must meet every tap on TopMetal2 at the block's edge, at the
side taps in line with the block's straps and at the north taps from the
north. A tap is sized for 63 mA, which needs at least 6 um of TopMetal2
(Specification, section Power grid and IR drop). Sign-off takes each tap's
centre as an ideal supply, so the drop in the chip's grid up to the taps is
not part of the block's IR budget.


Power and IR drop
-----------------

Peak power is that of full-rate accumulation in every partition, the heavier
of the two windows that the Specification, section Power grid and IR drop,
compares. Sign-off's power check runs at the typical corner over the peak
window of ``test=workload``, in mode ``func``.

.. list-table:: Power over the peak window, typical corner
   :header-rows: 1

   * - Figure
     - 1.0 x peak
     - 1.25 x peak
     - Run
   * - ``meltwater``, sign-off power check
     - 208.1 mW
     -
     - whole sign-off of the top, report of 2026-12-20 23:42 UTC
   * - ``lane_partition``, sign-off power check
     - 50.32 mW
     -
     - whole sign-off of the partition, report of 2026-12-20 23:15 UTC
   * - ``meltwater``, full-rate accumulation
     - 207.98 mW
     - 260 mW, 217 mA a rail at 1.2 V
     - ``power-window`` (run record "Peak power window")
   * - ``meltwater``, March B on all banks
     - 82.94 mW
     -
     - ``power-window``

The top's sign-off counts each partition with the 50.32 mW of the
partition's own run. The run ``power-window`` measured both windows on the
layouts before the partition's 344-row rebuild and the boundary-scan
register, and is the source of the figure at 1.25 x peak.

The busiest tap is the west VSS tap at y = 588.78 um. The TopMetal2 strap
that leaves it carries 38.5 mA at 1.0 x peak, the largest current of any VSS
segment in the top's sign-off ir check (report of 2026-12-20 23:42 UTC). The
busiest VDD tap is the east tap at y = 568.78 um, with 35.4 mA.

The 2% static drop allowed at 1.25 x peak is shared between the levels,
since their drops add. Sign-off computes the drop at 1.0 x peak against the
locked limit, which is each share divided by 1.25.

.. list-table:: IR-drop budget and sign-off figures
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - Limit at 1.0 x peak
     - Sign-off ir at 1.0 x peak, VDD and VSS
     - Report
   * - ``meltwater``
     - 1.2%
     - 0.96%
     - 0.909%, 0.669%
     - 2026-12-20 23:42 UTC
   * - ``lane_partition``
     - 0.8%
     - 0.64%
     - 0.058%, 0.037%
     - 2026-12-20 23:15 UTC

The top's worst VDD node is a clock buffer in the strip's first segment,
at (432.1, 128.2) um, and its worst VSS node is ``u_partition2``'s node at
(2,363.7, 841.3) um. The strip's VDD lies at 0.84 to 0.91% along its whole
length, above the partitions' own VDD nodes (0.63 to 0.69%), so the top's
VDD margin is thin everywhere in the strip, not at one spot.

The maps at 1.25 x peak in the run record "IR-drop and current-density maps
at 1.25 times peak" are drawn from the files of the same two runs. They show
a worst drop of 1.14% (VDD) and 0.837% (VSS) at the top and 0.0723% and
0.0458% in the partition, 1.21% for both levels together against the 2%
shared. ``make current-density`` finds the worst current density at 19.7% of
the DC limit in the partition and 33.4% at the top, both in Metal1, against
70% allowed, and the busiest tap's strap at 23.1% of its TopMetal2 limit, at
1.25 x peak.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock of every scan flop
   * - ``func`` (BIST included)
     - 0
     - 0
     - ``core_clk`` or ``fabric_clk``
   * - ``shift``
     - 1
     - 1 to shift, 0 for a capture pulse
     - ``tck``

``scan_mode`` selects ``tck`` for the core and fabric trees through a plain
kit multiplexer, so it may change only while the clocks are stopped. While
the chains shift, the tester holds ``core_clk`` and ``fabric_clk`` low and
``core_rst_n``, ``fabric_rst_n`` and ``trst_n`` high. In ``shift`` each
reset synchronizer passes its port straight through to the registers, which
is why the resets must stay high. The TAP and the boundary-scan register are
off the chains (481 flops at the top's scan step, ``make top-scan``), and the
TAP stays in Test-Logic-Reset with ``tms`` high. Capture paths on ``tck``,
including those between the core, fabric and TAP trees, are timed in
``shift``, with 16 ns of the 40 ns period outside the block on every port.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Holds
     - Flops each
   * - 4q to 4q + 3
     - ``scan_in[4q+3:4q]`` to ``scan_out[4q+3:4q]``
     - the four chains of ``u_partitionq`` (q = 0 to 3)
     - 539
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - the top's core-domain flops
     - 723
   * - 17
     - ``scan_in[17]`` to ``scan_out[17]``
     - the top's fabric-domain flops
     - 111

The 18 chains hold 9,458 scan flops, and the longest sets a load at 723
``tck`` cycles. The partition's chains are stitched by its placement step
(``make place``) and the top's by ``make top-place``, which print the lengths
above for the current build. ``make scan-shift`` traces every chain in the
final netlists and shifts a pseudo-random pattern through all of them at
once. On the final netlists of release 1.5, every chain gave the pattern
back after exactly the length above, and no chain ended on a synchronizer's
first stage. No
chain crosses a level or mixes clock trees. The RTL ties ``scan_out`` low,
so only the netlists after stitching shift.


TAP and boundary scan
---------------------

The TAP follows IEEE 1149.1, and the Interface, section TAP, defines its
registers and the boundary-scan register cell by cell. The instruction
register is 4 bits and Capture-IR loads 4'b0001. Test-Logic-Reset selects
IDCODE.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Register, length
   * - 4'b0000
     - EXTEST
     - boundary scan, 290
   * - 4'b0001
     - IDCODE
     - device identification, 32
   * - 4'b0010
     - SAMPLE/PRELOAD
     - boundary scan, 290
   * - 4'b1000
     - BIST_START
     - 1
   * - 4'b1001
     - BIST_STATUS
     - 18
   * - 4'b1111 and every other code
     - BYPASS
     - 1

IDCODE reads 32'h0000_1001: version 0, part number 1, manufacturer 0 and the
fixed 1 in bit 0. The manufacturer field (bits 11:1) is left 0 for the chip
integrator to replace with the company's own code. It is the constant
``IDCODE_VALUE`` of ``jtag_tap``, so setting it changes the top's RTL, and
the top must then be built and signed off again.

For a BSDL description of the block, the boundary-scan register has 290
cells. Cell 0 is next to ``tdo`` and is shifted out first, and ``tdi`` enters
at cell 289. The 185 input cells are observe-only (BC_4 in BSDL terms), and
the 105 output cells capture the value that the core drives and have an
update stage (BC_1, two-state outputs). No pin has a control cell, because
every output is always driven. Clocks, resets, the TAP's pins and the scan
pins have no cell.

.. list-table:: Boundary-scan register, in brief
   :header-rows: 1

   * - Cells
     - Pins
   * - 0 to 34
     - ``irq``, ``ahb_hrdata[31]`` down to ``[0]``, ``ahb_hresp``,
       ``ahb_hreadyout`` (outputs)
   * - 35 to 86
     - ``ahb_hready``, ``ahb_hwdata``, ``ahb_hsize``, ``ahb_hwrite``,
       ``ahb_htrans``, ``ahb_haddr``, ``ahb_hsel`` (inputs)
   * - 87 to 154
     - lanes 0 and 1, each ``valid``, ``ready`` (output) and ``data[0]`` to
       ``[31]``
   * - 155 to 221
     - ``readout_valid``, ``readout_last``, ``readout_ready`` (input),
       ``readout_data[0]`` to ``[63]``
   * - 222 to 289
     - lanes 2 and 3, as lanes 0 and 1

While EXTEST is the current instruction the outputs are driven from the
update stages. Under every other instruction the pins are the core's, so
SAMPLE/PRELOAD never disturbs traffic. EXTEST drives the outputs only, and
the core keeps running on its own clocks, so a test of the interconnect to
the hub is made with the core in reset or idle.

``tdo`` is a two-state output with ``tdo_en`` beside it. ``tdo_en`` is 1
from the falling edge of ``tck`` in Shift-IR or Shift-DR until the falling
edge in the next state, and ``tdo`` is 0 whenever ``tdo_en`` is 0. A chip
that joins the block's ``tdo`` to a shared TDO line drives the line through
a three-state buffer enabled by ``tdo_en``. A chip that chains the TAPs in
series can take ``tdo`` alone.


Hand-off views
--------------

The README, section Hand-off views, lists the files that ``make handoff``
collects for each level into ``build/handoff/<level>/`` and the manifest
written with them. The views are made as follows.

* The timing views are written from the final layout after the ECO at the
  slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
  corners, each in a session of its own, on that corner's parasitics. The
  cells are timed with the kit's standard-cell Liberty, revision 0.1.4,
  which sign-off reads, at both levels, and the top's views read the
  partition's views of the same revision; ``MANIFEST.txt`` names the
  revision.
* The parasitics of each corner come from one extraction of the final layout
  with the flow's rules and the kit's cut resistances. The kit's extraction
  rules are nominal only, so the capacitance is scaled by 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off scales it, and the resistance
  is left nominal.
* The SDC of each mode holds the block's constraints as read on the final
  clock tree, in a file that sources no other. Each port budget counts from
  the register that was nearest the mean clock arrival.
* The IR-drop and current-density maps show VDD and VSS at 1.25 x peak
  (``make maps``).


Known limitations
-----------------

Both levels of release 1.5 pass their whole sign-off with the release bars,
the partition in the report of 2026-12-23 06:46 UTC and the top in the
report of 07:43 UTC, the top's DRC with all 862 rules and the partition's
with the kit's extra rules in a run of its own (07:03 UTC).
``signoff/pending`` has no open item.

The following were not checked, or only in part:

* Flat timing and the sign-off timing apply no crosstalk.
* Power leaves out glitches, because the workload's simulation has no cell
  delays, and is taken at the typical corner only.
* The top's VDD drop, 0.939% at 1.0 x peak in release 1.5 (0.931% in
  release 1.4 and 0.909% in release 1.0), is close to its 0.96% limit along
  the whole strip. Its cause was not traced (run record "Strip row cuts
  between the TopMetal1 straps").
* The top's hold margin in scan shift at the fast corner is +0.091 ns in
  release 1.5, 0.001 ns over the goal of +0.09 ns, on the path from
  ``ahb_hwdata[17]`` into its boundary-scan cell (run record "Release 1.5",
  section Layout).
* The partition's setup margin rests on one placement, and no second seed
  was tried (run record "Partition outline at 52%").
* Three surviving mutants at the top are argued equal to the design by
  reasoning, and their proofs are undecided (run record "Mutant survivors of
  the partition and the top").
* A boundary-scan cell's capture of a pin that changes at the capture edge
  is left undefined, as IEEE 1149.1 allows. Sign-off lists those crossings
  as "other", which it does not verify.
* The stricter antenna deck that counts only diodes was run on the top's
  final GDS by hand, with no marker (run record "Stricter antenna deck on
  the top"). It is not a step of the build, and the partition's GDS was not
  given it.
* The project's own slow-corner timing (flat timing, the library update
  table) reads the parser's table gate enable about 0.11 ns worse than
  sign-off, because the router's extraction gives 2.6% more capacitance than
  sign-off's on the same layout (run record "Timing with the kit's Liberty
  revision 0.1.4", section Own timing against sign-off).
* Equivalence runs with unknown values in the RTL as don't-cares and without
  the rule that pairs registers by reset value.
* The IDCODE manufacturer field is 0 until the chip integrator sets it.
* A transfer held through a fabric reset that overlaps a core reset can end
  with OKAY and no effect: one sampled at the second-last ``fabric_clk``
  edge before ``fabric_rst_n`` rises, or earlier, with ``core_rst_n`` low at
  a later edge of the reset (Interface, section Resets). The slave then
  clears its record of a held transfer, because nothing tells such a
  transfer from the record's power-up value. A forgotten read returns 0,
  which a master can't tell from a register that holds 0.
* The readout merge takes a partition's beat two cycles after each permit,
  and once a partition has sent its first beat every permit must find one.
  The partition's readout engine gives that, which the testbench shows with
  ``readout_ready`` high, at 70% and at 40%, and no proof covers.
