Placement slack against sign-off
================================

Cause
-----

The router can aim every step at its own forecast of sign-off. For this
design that forecast adds 15% to every data delay (the design has clock
gates) and a crosstalk term, and it read the placed partition some 2 ns worse
than plain timing with the constraints' derates and uncertainty::

   place (aimed): wns -1.86 tns -70.9
   place (plain): wns  0.31 tns   0.0

Only one of the two can be the placement figure that the target refers to, so
a scratch copy of the front-end floorplan (RTL of 16,802 cells) was taken
through the clock tree, setup repair, global and detailed routing (0
violations left) and given to sign-off's timing checks.

=====================================  =================
Reading of the routed copy             Setup WNS, ns
=====================================  =================
router, aimed, extracted               -2.479 (TNS -299)
router, plain, extracted               0.195
sign-off, func, slow corner            0.229
=====================================  =================

.. image:: signoff_calibration_routed.png
   :width: 300

Sign-off's worst path is the parser's length table
(``u_parser.table_complete[28]`` to ``u_parser.table_length[4][3]``).

Fix
---

The aim is off in the flow: placement, repair and the reports work on the
plain reading, which lies within 0.04 ns of sign-off here. With the aim on,
repair also spent area on paths that sign-off does not see (35 buffers on the
BIST select, for one). On the RTL of 15,525 cells:

==============================  ===============  ==================
Figure                          Steps aimed      Steps plain
==============================  ===============  ==================
plain WNS at placement, ns      0.43             0.18
cell area placed, um2           304,825          281,989
global route                    5% over          6% over, peak 134%
==============================  ===============  ==================

Second copy
-----------

The same steps on the current floorplan (front-end region, read registers at
the pins, BIST result pins in the west, placed WNS 0.32 ns) also routed with
no violation left, and the router's plain reading again came near sign-off:

=====================================  =================
Reading of the routed copy             Setup WNS, ns
=====================================  =================
router, plain, extracted               -0.789 (TNS -5.9)
sign-off, func, slow corner            -1.096 (TNS -20.9)
=====================================  =================

Sign-off's worst path is a clock-gating check, from
``u_parser.table_escape[1]`` to the enable of ``u_parser.u_table_gate``::

   0.0000    1.9322 ^ u_parser.u_table_gate.u_cell/GCLK (sg13g2_slgcp_1)   load 279 fF, slew 1.76 ns
             3.7474 ^ u_parser.table_escape[1]$_DFF_P_/CLK
             9.9129 v u_parser.u_table_gate.u_cell/GATE                    data arrival
             9.1798 ^ u_parser.u_table_gate.u_cell/CLK                     capture clock
            -1.0956   slack (VIOLATED)

The tree builder left the gated branch of the parser's table without
buffers, so its registers are clocked 3.1 ns after the gate that their own
logic enables. The placement figure does not show this, since clocks are
ideal there. The clock-tree stage must build the trees behind the gates.

Other findings
--------------

The routed copy also failed checks that belong to the stages after placement
and were not in its scope: hold (-0.19 ns at the fast corner, no hold repair
ran), the slew at 54 ``SCE`` pins (3.74 ns against 2.51, so the ``scan_en``
tree is not yet sound), capacitance on five repair buffers, and clock slew at
the typical corner (593 ps against 150 at 109 pins behind clock gates). The
clock tree stage must take these up.
