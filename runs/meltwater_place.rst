Top placement on the early abstract
===================================

The top was synthesized with the four partitions as black boxes, placed on
the partition's early abstract (909.6 x 1,330.56 um, written from its
floorplan by the router's abstract writer), and timed at the slow corner with
ideal clocks and placement parasitics. The strip under the partitions is
168.6 um tall, set by the 2.5:1 outline, and the placed cells fill 13 to 15 %
of it. The spare height is for the buses that run along the strip.

The partition has no Liberty view yet, so the make flow times the top alone.
To see the boundary paths, a slow view was written from a copy of the
partition's placed database (write_timing_model, the partition's functional
constraints without set_driving_cell, ideal clocks). That view is a scratch
estimate and is not part of the flow.

.. image:: meltwater_place.png

The picture shows the west end of the strip: the control region (AHB slave,
register file, sequencer, TAP, clock muxes, reset synchronizers, and
partition 0's command registers), then lane 0's elastic buffer over its pins.

Boundary paths along the strip
------------------------------

With the view, the first placement missed by 0.79 ns::

   core_rst_n -> u_partition3/rst_n          path delay (4.0 ns max delay)    -0.79 ns
   u_partition3/scan_out[0] -> scan_out[12]  core_clk (4.0 ns output delay)   -0.73 ns

Both run 3.5 mm from partition 3 to the west edge. The reset net had a chain
of placement buffers with a sg13g2_buf_1 driving 0.16 pF (1.0 ns slew), and
the partition's scan output drove 0.13 pF of wire before its first repeater
(2.83 ns from the clock). repair_design mends only slew and load, so
placement now runs repair_timing after it, with a 0.1 ns margin.

The sequencer's pipeline registers for each partition (command, configuration
and status, 26 a partition) are found as the registers wired to that
partition's pins, and each group gets a region over those pins. Partition 0's
pins lie within the control region, so its registers stay there.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL cells
     - Partition timing
     - WNS (ns)
     - TNS (ns)
     - Placed cells
   * - before repair_timing
     - 3,368
     - scratch view
     - -0.79
     - -1.75
     -
   * - repair_timing
     - 3,368
     - scratch view
     - +0.24
     - 0
     - 4,788
   * - pipeline regions
     - 3,368
     - scratch view
     - +0.26
     - 0
     - 4,788
   * - current RTL and floorplan
     - 3,499
     - scratch view
     - +0.52
     - 0
     - 4,954
   * - current, make flow
     - 3,499
     - none (boundary paths not timed)
     - +2.12
     - 0
     - 3,945

The worst path of the current run is ``u_partition3/scan_out[3]`` to
``scan_out[15]`` under the functional 4.0 ns output delay. The first placed
run must reach -0.43 ns or better (Meltwater-SFE specification, section
Timing budgets).

Not checked: hold, the clock tree's latencies (the scratch view has none),
and routing. The shift mode at placement read +3.15 ns of setup and +0.22 ns
of hold with ideal clocks. A global route of the placed top stayed within the
free tracks.

Views in the flow
-----------------

The make flow now writes early views of the placed partition (``make
views-early``: slow, typical and fast, each in a session of its own, from the
partition's functional constraints without the driving cell, with placement
parasitics). The top's synthesis, placement and early sign-off read them, so
the boundary paths are timed in the flow itself::

   worst slack max 0.52
   tns max 0.00
   u_partition3 -> scan_out[15]   (4.0 ns output delay in func)   0.52 ns

The figure equals the scratch view's, since both come from the same placed
partition. The early sign-off of the top with these views passes its
constraint checks (lock, constrained, exceptions, sdc).

