Library update to the kit's cell Liberty 0.1.4
==============================================

Release 1.0 is signed off with the flow platform's copy of the kit's
standard-cell Liberty, revision 0.1.3. The kit ships revision 0.1.4, with
which the chip's top owner times the block. Release 1.1 is release 1.0's
layout of both levels, timed with 0.1.4 and repaired by an ECO on each
level's final database (``eco/lane_partition.tcl``, ``eco/meltwater.tcl``).
The RTL, the constraints and the scripts of release 1.0 are unchanged, and
``make signoff`` rebuilds release 1.0 before it applies the ECOs
(``flow/eco.mk``). Each level has its own sign-off configuration
(``signoff/<level>_library_update.toml``) with the same locked limits and
the three corners on revision 0.1.4, a ``[frozen]`` table whose start is
release 1.0's final DEF, and its own goals: setup slack at least +0.20 ns in
the partition and +0.25 ns at the top, hold slack at least +0.09 ns at every
corner.

Before the ECO
--------------

Sign-off with 0.1.4 on release 1.0's partition (``--only slack,electrical,clocks``,
before any change) passed, with +0.046 ns of setup at the slow corner:

.. code-block:: text

   Startpoint: u_parser.table_length[11][1]$_DFF_P_
   Endpoint: u_parser.u_table_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
      0.4247 ^ clkbuf_leaf_0_core_clk/X (sg13g2_buf_16)
      0.7357 ^ u_parser.u_table_gate.u_cell/GCLK (sg13g2_slgcp_1)
      1.4754 ^ u_parser.table_length[11][1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      2.2169 ^ u_parser.table_length[11][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   89.6 fF, fanout 5
      ...    (27 cells of the table's decode)
      8.4872 v u_parser.u_table_gate.u_cell/GATE (sg13g2_slgcp_1)
      8.9176 ^ u_parser.u_table_gate.u_cell/CLK (sg13g2_slgcp_1)
      0.0458   slack (MET)

The table gate's enable is launched by the registers that the gate itself
clocks, so the gate's clock pin (0.41 ns from the root) leads the launching
registers (1.41 to 1.48 ns) by the gate and its own four-level tree, about
1.07 ns of the 8.51 ns period. Moving the gate's clock moves the launch by
the same amount, so the margin can only come from the logic: the launching
registers drive up to 90 fF with the smallest scan flop, and the decode has
single-strength gates with fanouts of 7 and 8 and loads of 45 to 50 fF. The
next ends were ``u_lane_buffer.held[1]`` (+0.172 ns, through the same cone),
``u_parser.table_complete[4]`` (+0.241 ns) and ``u_parser.slot_position[25]``
(+0.320 ns). Hold was +0.093 ns at the fast corner.

The top, timed with 0.1.4 and the partition's views written from release
1.0's partition with 0.1.4, read setup +0.260 ns (func, slow) and hold
+0.094 ns (shift, fast), and failed the partition's own minimum period at
its clock pin (-0.074 ns), which the view carries from the table gate's path.

The ECO
-------

Each level is repaired on its final database by the router's routed repair,
restricted to sizes and buffers, with the logic kept (no pin swaps, no cloned
or rebuilt gates, no buffer taken out) and the clock tree left alone. New
cells are named ``eco_*``. The script extracts the wires first and reads the
constraints after, so that the port budgets count from the register that
sign-off chooses.

The repair extracts nominal capacitance, while sign-off times the slow corner
at 1.12 times it. The router keeps a share of the period in hand for fill,
and puts ten times that share on the wires near its target, so a share of
0.012 models the slow corner (the partition then read -0.075 ns before the
ECO, against -0.067 ns in the project's own slow-corner timing).

Four attempts on the partition, each judged with sign-off's slack, frozen
and electrical checks but the third:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Own setup after (ns)
     - Sign-off setup (ns)
     - Start cells moved
   * - every cell free, nominal capacitance, margin 0.40 ns
     - +0.436
     - +0.198
     - 31 (neighbours shifted by one or two sites)
   * - every cell of release 1.0 locked, nominal capacitance, margins 0.40 to 0.55 ns in up to three passes
     - +0.29 to +0.40
     - +0.159 to +0.177
     - 0
   * - cells locked, 12% on the wires near the target
     - +0.034 (with 12%)
     - not run; about +0.14 by the 0.11 ns between the two extractions
     - 0
   * - only the logic in the fan-in of the ends within 0.6 ns free, 12% on the wires, margin 0.20 ns
     - +0.502 (nominal)
     - +0.352
     - 54, all on the repaired paths

With every cell locked, a resized cell found room only where fill happened to
lie beside it, and the repair stopped short after one or two rounds. The
last attempt frees only the combinational cells in the fan-in of the 21 ends
within 0.6 ns (6,835 cells); registers, clock cells, the SRAMs and every
other cell stay locked. It is the ECO of release 1.1. The 54 cells that it
moved are listed under ``except`` in the partition's ``[frozen]`` table; the
script writes every change in ``reports/eco_changes.txt``.

The top is repaired in scan shift first and then in the functional mode, so
that the functional setup repair sees the hold buffers of scan shift, which
lie on paths that both modes time (a first order, functional mode first,
left +0.166 ns of functional setup). At the fast corner sign-off reads 0.88
times the extracted capacitance and the repair all of it, so where the launch
and capture trees differ in wire load the repair reads hold better than
sign-off: between the core and fabric trees in scan shift
(``u_register_file.acknowledge`` to ``u_ahb_slave.u_acknowledge_sync``) it
read +0.154 ns where sign-off read +0.091 ns. The hold margin is therefore
0.12 ns in the functional mode and 0.17 ns in scan shift; 0.20 ns in both
modes buffered functional paths and took functional setup to +0.132 ns.

After the ECO
-------------

Both whole sign-off runs of the new configurations passed, with every goal
met: ``SIGNOFF PASS lane_partition_library_update`` (30 checks, report of
2026-12-21 06:38 UTC) and ``SIGNOFF PASS meltwater_library_update`` (31
checks, report of 07:14 UTC), recorded in ``runs/signoff.csv``. The clean
release run of commit ``4ab6a15`` rebuilt the same final DEFs (sha256
``098e9133`` and ``c9c8f12e``) and passed both again with the release bars,
its record check included (Meltwater-SFE releases, section Release 1.1).

.. code-block:: text

   SIGNOFF PASS lane_partition_library_update: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 54 changes
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS meltwater_library_update: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed

Worst slack in ns at sign-off, by level, mode and corner: release 1.0 with
0.1.3 (its whole runs), release 1.0's layout with 0.1.4 before the ECO (runs
``partition-lu-before`` and ``top-lu-before``, the top with 0.1.4 views of
release 1.0's partition) and release 1.1 (the whole runs above):

.. code-block:: text

   level           mode   corner  check   1.0 (0.1.3)  0.1.4 before  0.1.4 after
   lane_partition  func   slow    setup         0.217        0.046        0.352
   lane_partition  func   slow    hold          0.306        0.272        0.333
   lane_partition  func   typ     setup         2.462        2.460        2.461
   lane_partition  func   typ     hold          0.194        0.165        0.201
   lane_partition  func   fast    setup         3.074        3.061        3.059
   lane_partition  func   fast    hold          0.111        0.093        0.110
   lane_partition  shift  slow    setup         9.416        9.362        9.347
   lane_partition  shift  slow    hold          0.306        0.272        0.333
   lane_partition  shift  typ     setup        11.950       11.910       11.903
   lane_partition  shift  typ     hold          0.194        0.165        0.201
   lane_partition  shift  fast    setup        13.381       13.354       13.346
   lane_partition  shift  fast    hold          0.111        0.093        0.110
   meltwater       func   slow    setup         0.297        0.260        0.282
   meltwater       func   slow    hold          0.319        0.308        0.460
   meltwater       func   typ     setup         1.935        1.908        1.902
   meltwater       func   typ     hold          0.185        0.177        0.269
   meltwater       func   fast    setup         2.593        2.581        2.581
   meltwater       func   fast    hold          0.105        0.100        0.122
   meltwater       shift  slow    setup         0.457        0.365        0.619
   meltwater       shift  slow    hold          0.319        0.308        0.377
   meltwater       shift  typ     setup         1.586        1.518        1.630
   meltwater       shift  typ     hold          0.185        0.177        0.240
   meltwater       shift  fast    setup         2.259        2.207        2.235
   meltwater       shift  fast    hold          0.105        0.094        0.109

The ECO's changes over each level (``make eco-pictures``, from release 1.0's
and release 1.1's final DEFs): added cells red, cells of release 1.0 resized
in place orange, moved blue, each drawn as a 6 um square, SRAMs and
partitions grey. In the partition 87 of the new cells are hold buffers,
which lie along the SRAMs' channels and in the front end, and the resized
and moved cells of the setup repair lie in the parser and prefix sum at the
south edge. At the top 302 of the new cells are hold buffers of the
scan-shift pass, and 45 are buffers for setup and load.

.. image:: library_update_eco_partition.png
   :width: 45%

.. image:: library_update_eco_top.png

The frozen figures of the whole runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_partition``
     - ``meltwater``
   * - cells added
     - 157, 55 of them tie cells
     - 347
   * - cells removed
     - 55
     - 0
   * - cells resized
     - 83
     - 1
   * - cells moved
     - 54
     - 0
   * - nets rerouted
     - 1,670
     - 1,456
   * - cell area
     - 294,626 um2 (release 1.0: 293,120)
     - 135,694 um2 (132,484)

The repair gave 55 tied register inputs tie cells of their own, which sign-off
counts as removed from their old tie and added. Fill cells are not counted.
Other figures of release 1.1 against release 1.0: power 50.48 mW (50.32) in
the partition and 208.8 mW (208.1) at the top, static drop 0.059% (0.058%)
and VDD 0.913% (0.909%, limit 0.96%), clock slew at typical 73 ps (71) and
82 ps (78).

The project's checks on the updated design, each with its bad inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing with 0.1.4 (``make flat-timing``)
     - setup +0.256 ns func and +0.615 ns shift (slow), hold +0.112 ns
       func and +0.106 ns shift (fast); across the partition boundary at
       least +2.92 ns setup and +0.25 ns hold
   * - SRAM clock lead (``make sram-clock-lead``)
     - 0.44 to 0.63 ns slow, 0.29 to 0.37 ns typical, 0.20 to 0.25 ns fast
   * - strap and via current density at 1.25 x peak
     - 19.9% and 33.4% of the DC limit
   * - scan shift and four-state reset of both final netlists
     - every chain gives the pattern back (4 x 539 and 16 x 539, 706, 108)
   * - hand-off SDC against the committed constraints, all three corners
     - 69 of 69

The hand-off SDC check first failed on two partition outputs
(``readout_data[21]`` and ``[23]``, 23 ps apart): the hand-off file is written
with all three corners loaded and the check read the committed constraints
with two, so ``at_mean_arrival`` picked another reference register, and the
one that it picks in the hand-off file launches those two ports, which gains
their clock reconvergence credit. The check now loads all three corners.

Unchecked
---------

The ECO's own timing extracts nominal capacitance at both corners and stands
in for the slow corner's 1.12 with a share on the wires near the target, so
its margins were set from sign-off's readings, not derived. The partition's
cone of free cells (0.6 ns) and the top's hold margins were chosen after the
attempts above, with no sweep beyond them. The top's scan-shift hold rests
on a margin that covers a difference of 0.06 ns between the repair's view and
sign-off's at the fast corner, which was measured on one path.
