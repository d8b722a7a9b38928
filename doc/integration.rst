Meltwater-SFE integration notes
===============================

``meltwater`` is hardened as one block with four placed instances of
``lane_partition`` inside. The chip places it with its south edge against the
link and readout hub, which owns both wide interfaces, and feeds it from the
chip grid through TopMetal2 taps on the other three edges. The outline is a
2.5:1 rectangle of 3,798.24 x 1,519.30 um, fixed at RTL freeze (Specification,
section Floorplan). Signals
route on Metal1 to Metal5 and supplies on TopMetal1 and TopMetal2. Port
behaviour is defined in the Interface.


Pins
----

Every signal pin is on the south or the west edge. South-edge pins are on
Metal2 at a pitch of 1.92 um (four tracks), west-edge pins on Metal3 at a
pitch of 1.26 um (three tracks).

South edge
~~~~~~~~~~

The south edge follows the hub's port order, from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Placed
   * - lane 0
     - ``lane0_valid``, ``lane0_ready``, ``lane0_data[0]`` to ``lane0_data[31]``
     - centred under ``u_partition0``'s ``lane_data`` pins
   * - lane 1
     - ``lane1_valid``, ``lane1_ready``, ``lane1_data[0]`` to ``lane1_data[31]``
     - centred under ``u_partition1``'s ``lane_data`` pins
   * - readout
     - ``readout_valid``, ``readout_last``, ``readout_ready``,
       ``readout_data[0]`` to ``readout_data[63]``
     - centred at the middle of the die
   * - lane 2
     - ``lane2_valid``, ``lane2_ready``, ``lane2_data[0]`` to ``lane2_data[31]``
     - centred under ``u_partition2``'s ``lane_data`` pins
   * - lane 3
     - ``lane3_valid``, ``lane3_ready``, ``lane3_data[0]`` to ``lane3_data[31]``
     - centred under ``u_partition3``'s ``lane_data`` pins

A lane group is 34 pins (65 um) and the readout group 67 pins (127 um). The
top's floorplan step prints the x range of each group, and the block's LEF
abstract holds every pin:

.. list-table:: South pin groups as placed
   :header-rows: 1

   * - Group
     - x of the first and last pin
   * - lane 0
     - 364.80 to 428.16 um
   * - lane 1
     - 1,314.24 to 1,377.60 um
   * - readout
     - 1,836.00 to 1,962.72 um
   * - lane 2
     - 2,263.68 to 2,327.04 um
   * - lane 3
     - 3,213.12 to 3,276.48 um

West edge
~~~~~~~~~

The west-edge pins start about 20 um above the south edge and run north in
this order, 134 pins over about 170 um, next to the west end of the strip
where the control logic sits:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, south to north
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` and
       ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``,
       ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[0]`` to ``[31]``, ``irq``
   * - clocks and resets
     - ``fabric_clk``, ``fabric_rst_n``, ``core_clk``, ``core_rst_n``
   * - test
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``scan_mode``,
       ``scan_en``, ``scan_in[0]`` to ``[17]``, ``scan_out[0]`` to ``[17]``


Port budgets
------------

The block's limits assume that every input is driven by an sg13g2_buf_4 and
every output drives 15 fF. The hub and the fabric get the share of each
period below, and the block's first and last registers sit at the pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, each way
   * - ``lane*``
     - ``core_clk``
     - 3.4 ns
   * - ``readout_*``
     - ``core_clk``
     - 3.8 ns
   * - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 6.8 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - IEEE 1149.1 timing, with ``tdo`` changing on the falling edge


Clocks and resets
-----------------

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
   * - ``core_rst_n``, ``fabric_rst_n``
     - active low, asserted asynchronously, released inside the block by two
       flops of its own clock. The clock must run for at least three cycles
       while the reset is low
   * - ``trst_n``
     - active low, asynchronous both ways. Hold it low when the TAP is not
       used, so that ``tck`` may stop

The two functional resets are independent, and either may be asserted alone
while the rest of the chip runs. The Interface, section Resets, gives the
outcome at every port. The core reset does not clear the counts, so software
runs a clear pass (or a readout) after it.

``tdo`` has no output enable and is driven low outside Shift-IR and Shift-DR.
A chip TAP chain that needs a high-impedance TDO adds the enable from its own
controller. The IDCODE manufacturer field is left 0 for the chip integrator to
assign, and the block has no boundary-scan register (Interface, section
TAP).


Scan and modes
--------------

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
kit multiplexer, so it may change only while the clocks are stopped. In
``shift`` each ``reset_sync`` passes its port straight through, so the tester
holds ``core_rst_n`` and ``fabric_rst_n`` high while shifting. The TAP's flops
are off the chains, and ``trst_n`` may be held low to keep the TAP idle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
   * - ``u_partitionq``, four chains
     - ``scan_in[4q+3:4q]`` to ``scan_out[4q+3:4q]``
     - 539 each
   * - top, core domain
     - ``scan_in[16]`` to ``scan_out[16]``
     - 706
   * - top, fabric domain
     - ``scan_in[17]`` to ``scan_out[17]``
     - 108

The lengths are traced from the final netlists, and a pattern shifted through
every chain comes back after exactly that many ``tck`` cycles (``make
scan-shift``). The RTL ties ``scan_out`` low, so
only the netlists after stitching shift.


Supply taps
-----------

Each rail (VDD, VSS) enters at six TopMetal2 taps: two on the north edge and
two on each side edge, in the southern half nearest the strip. The south edge has none. Each tap is at least 6 um of TopMetal2
over at least 9 TopVia2 cuts (Specification, section Power grid and IR drop).
The block's TopMetal2 straps are 12 um wide at a 40 um pitch, VDD and VSS
alternating.

.. list-table:: Tap positions, TopMetal2, 12 x 12 um
   :header-rows: 1

   * - Rail
     - Edge
     - Rule
     - Centre
   * - VDD
     - north
     - 20 um west of x = width / 4, on the northmost VDD strap
     - (928.00, 1,513.30) um
   * - VSS
     - north
     - 20 um east of x = width / 4
     - (968.00, 1,513.30) um
   * - VDD
     - north
     - 20 um west of x = 3 x width / 4
     - (2,828.00, 1,513.30) um
   * - VSS
     - north
     - 20 um east of x = 3 x width / 4
     - (2,868.00, 1,513.30) um
   * - VDD
     - west and east
     - on the VDD strap nearest y = height / 8, and nearest 3 x height / 8
     - (6.00, 208.78) and (6.00, 568.78) um on the west edge, x = 3,792.24 um
       on the east edge
   * - VSS
     - west and east
     - on the VSS strap nearest y = height / 8, and nearest 3 x height / 8
     - (6.00, 188.78) and (6.00, 588.78) um on the west edge, x = 3,792.24 um
       on the east edge

The top's grid step prints every tap's box and centre, and the sign-off
configuration feeds each rail at exactly these points.


Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with the four partitions merged in
   * - LEF
     - abstract with the signal pins above, the supply taps and the
       obstructions (``build/meltwater/views/meltwater.lef``)
   * - Liberty
     - timing views at the slow (1.08 V, 125 C), typical and fast corners,
       each written in a session of its own
       (``build/meltwater/views/meltwater_{slow,typ,fast}.lib``)
   * - netlist
     - the final Verilog netlist, partitions as their own netlists
   * - SPEF
     - extracted parasitics of each level at the nominal corner (the kit's
       extraction rules are nominal only, and sign-off scales them by 1.12
       and 0.88 for the slow and fast corners)
   * - SDC
     - the ``func`` and ``shift`` constraints of the block
   * - IR and current density
     - static IR-drop and current-density maps of VDD and VSS at 1.25 times
       peak power

The Makefile builds every view from a clean checkout. Until the design signs
off, the views come from the best routed database, and the README says so.
