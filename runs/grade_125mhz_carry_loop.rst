Carry loop of the 125 MHz speed grade
=====================================

.. image:: grade_125mhz_partition.png

*The grade's routed partition, drawn from its final DEF by ``make
grade-stages STAGES=image`` (commit d978428's layout).*

The parser's boundary carry ends in the enable of the length table's clock
gate, and the gate's enable is launched by registers that the gate itself
clocks. In release 1.1 one gate clocked all 316 table registers through a
four-level tree of its own, so its clock pin led its launching registers by
about 1.07 ns, and that lead came off the one-cycle loop. At 8.51 ns the loop
held +0.352 ns only after the library update's ECO. At 8.0 ns it would lack
0.16 ns, and 0.26 ns with the grade's +0.10 ns goal (specification, section
Speed grade at 125 MHz; plan review rows G2 and G3).

Modelled lead before the clock tree
-----------------------------------

The grade's constraints (``constraints/grade_125mhz/lane_partition_func.sdc``)
clock every table gate's ``CLK`` pin early by the lead that the tree will give
it, and its ``GCLK`` pin at zero, while ``::clock_tree_built`` is unset. The
clock-tree stage takes the latency off before it builds the tree.

The first placed run of the grade, with release 1.1's RTL and a lead of
1.0 ns, read the enable at -1.303 ns (worst path of the placement -1.517 ns,
in the prefix sum). Two faults of the model showed up on the way and were
fixed: latency on the gate's ``CLK`` pin alone also moved the registers behind
the gate, until ``GCLK`` got a latency of its own at zero, and a latency left
in at the tree stage made its repair take the clocks as ideal (CTS-0940).

The gate's place in the tree
----------------------------

The patch ``grade_125mhz/rtl/table_gates.patch`` splits the table gate into
40 gates of at most eight registers: one for each of the 32 parser offsets and
one for each byte of the window copy. Each drives its registers directly, so
the lead that remains is one gate and one leaf buffer. The constraints model
0.45 ns. Synthesis then met the loop, and the first placed run read the
enable at +0.068 ns.

Balanced by the tree builder, each gate with its leaf buffer became a sink
0.45 ns deep that the rest of the tree waited for. The tree grew a level
(1.55 to 1.66 ns against 1.26 to 1.39 ns without it), every register and the
top's trees came later by it, and the gates' clocks spread over 0.3 ns, so the
worst gate again led its registers by about 0.63 ns. Sign-off then read
+0.072 ns of setup on the enable, with a load-limit miss on a repair buffer
(322 fF against 300 fF), before the grade's ECO settings; with them, +0.342
ns, and a partition clock latency of 1.76 ns.

``grade_125mhz/flow/lane_partition/table_gate_clock.tcl`` takes the gates off
the tree before it is built, as the banks are, and afterwards hangs them in
groups of eight, west to east, on buffers at each group's middle, under one
branch buffer tapped from the tree where it brings the gates about 0.42 ns
ahead of the registers' mean arrival:

.. code-block:: text

   table gates: tapped from clknet_leaf_5_core_clk, clocked at 1.277 to 1.281 ns (aim 1.201 ns), registers' mean 1.625 ns, largest lead 0.380 ns

.. list-table:: The enable of the table gates (worst of the 40), slow corner
   :header-rows: 1

   * - Run
     - Placement, modelled lead
     - After the tree (estimate)
     - Sign-off, whole partition
   * - release 1.1's RTL, 1.0 ns modelled
     - -1.303 ns
     - not built
     - not run
   * - 40 gates, balanced by the tree builder
     - +0.068 ns
     - not kept
     - +0.072 ns, then +0.342 ns worst path elsewhere
   * - 40 gates on their own branch (commit d978428's layout)
     - +0.185 ns
     - +0.822 ns
     - +0.366 ns, the partition's worst path

The last row's sign-off figure is the whole sign-off's worst setup path,
``u_parser.start[20]`` to ``u_parser.g_window[24].u_table_gate.u_cell/GATE``.
The figures of the middle row were read on earlier states of the flow and
were not kept as files.

Sign-off of the partition
-------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup (ns)
     - Hold (ns)
     - Tree latency (ns)
   * - 26a71e9
     - the gates' own branch
     - +0.267
     - +0.133
     - 1.26 to 1.39
   * - ccc02fe
     - the table held in a packed array, for sign-off's RTL reading
     - +0.279
     - +0.120
     - 1.42 to 1.53
   * - d978428
     - banks 2 and 3 on their own clock branch (runs/grade_125mhz_sram_lead.rst),
       whole sign-off, SIGNOFF PASS
     - +0.366
     - +0.110
     - 1.42 to 1.53

The enable is again the partition's worst path, at +0.366 ns of the
+0.10 ns goal. The loop is still one cycle, the gates keep their scan enable, and the grade adds no timing
exception. The packed array changed the netlist's register names and the
placer's result, which raised the tree by 0.15 ns.
