Clock gates at their registers
==============================

Cause
-----

The routed copy of the current floorplan failed sign-off by 1.10 ns at the
enable of the parser's table gate (see "Placement slack against sign-off").
The gate drove a single ``sg13g2_buf_1`` over 279 fF of wire, so the 317
table registers behind it were clocked 3.1 ns after the gate. The placer
weighs no clock net, so it had left each gate beside its enable logic, far
from the registers that it clocks.

Fix
---

After design repair, ``clock_gates.tcl`` moves each of the 53 clock gates to
the mean place of its registers, and detailed placement then legalizes it. A
trial clock tree on the placement (clock tree synthesis with clusters of 8,
placement parasitics, the constraints sourced again behind the tree) shows
the effect:

======================================  ===================  ======================
Figure (RTL 15,525 cells)               Gates where placed   Gates at registers
======================================  ===================  ======================
WNS at placement, ns                    0.32                 0.25
WNS at global route (probe), ns         0.10                 -0.18
trial tree: latency, ns                 1.27 to 2.53         1.02 to 2.13
trial tree: skew, ns                    1.26                 1.11
trial tree: WNS / TNS, ns               -0.63 / -5.69        -0.42 / -3.66
======================================  ===================  ======================

Ideal clocks hide the gain at placement, and the enable wires grow a little.
Behind the tree the worst path is still the table gate's enable
(``u_parser.u_table_gate.u_cell/GATE``, -0.42 ns), then the boundary carry.

.. image:: clock_gates.png
   :width: 300

Unchecked
---------

The trial tree is not the flow's clock-tree stage: its skew of 1.1 ns and
the gated branches' cells still need that stage's own settings, and the
partition has not been routed with the gates moved.
