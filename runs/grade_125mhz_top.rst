Top timing of the 125 MHz speed grade
=====================================

.. image:: grade_125mhz_top.png

*The grade's routed top, drawn from its final DEF by ``make grade-stages
STAGES=top-image`` (commit 94fad61's build).*

The grade's top is built from synthesis at 8.0 ns on release 1.1's floorplan
and closed by its own ECO and scan-shift stages
(``eco.tcl`` and ``shift_hold.tcl``, which release 1.4 moved to ``flow/meltwater/`` for both grades). Release
1.1's stages, run on the grade, left the top 0.44 ns short of its setup goal.
The cause was not the period but the repair sessions: they saw the ports'
budgets from another reference register than sign-off does, and put 1.4 ns of
hold delay on the readout_ready input, whose boundary-scan capture has about
0.45 ns of wire in the functional mode.

Every figure below is sign-off's (``signoff run signoff/meltwater_125mhz.toml
--only slack,electrical,clocks``) on the layout that the named commit builds.

Release 1.1's stages on the grade
---------------------------------

Both stages repair in one session with the slow and the fast corner loaded.
On the partition of commit 26a71e9, sign-off read:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail setup/func/slow_1p08V_125C: -0.44242 ns (at least 0), readout_ready to u_readout_merge.partition_ready[0]$_DFF_PN0_/D; 50 of 2363 endpoints miss, by 5.378 ns in all
   figures: period_ns=8 setup_slack_ns=-0.44242 hold_slack_ns=0.022657

   3.8000    7.0767 ^ input external delay
   0.0172    7.0939 ^ readout_ready (in)
   0.7278    7.8218 ^ hold3637/X (sg13g2_dlygate4sd3_1)
   0.1041    7.9259 v u_boundary_scan.u_readout_ready._05_/Y (sg13g2_inv_8)
   0.6558    8.5816 v hold3382/X (sg13g2_dlygate4sd3_1)
   ...
   -0.4424   slack (VIOLATED)

The delay cells came from the scan-shift stage's routed repair, which saw
hold at ``u_boundary_scan.u_readout_ready.shift_out`` at -0.163 ns. Sign-off
read that check at +0.21 ns without the cell. The constraints count each
port from the register nearest the clock's mean arrival
(``at_mean_arrival``), and with two corners in one session that register is
chosen by the worst of both corners, before any wire is read. In scan shift
the repair's reference sat at 1.676 ns at the slow corner, sign-off's at
2.717 ns. The repair session also read the vias at the flow platform's 2 ohm
a cut, a tenth of the kit's, and the core tree 0.13 ns early at the fast
corner. Sign-off's hold figure, +0.023 ns, missed the grade's +0.09 ns goal
in scan shift for the same reason.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit or state
     - Change
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - 26a71e9
     - release 1.1's stages
     - -0.442
     - +0.023
     - readout_ready to the readout merge, through 1.4 ns of delay cells
   * - not committed
     - scan-shift repair with the fast corner alone
     - -0.439
     - +0.024
     - the same, and scan-shift outputs launched on the falling edge of tck
       at -0.777 ns, which only the slow corner had repaired
   * - c1a7092
     - both stages one corner a session (slow, then fast), the constraints
       read again on extracted wires, the kit's via resistance, and the
       boundary-scan paths at the ports kept from the repairs
     - +0.256
     - +0.108
     - readout_ready's capture
   * - 3352541
     - the partition's new SRAM clock branches (its views changed; renaming
       the branch nets later left them the same)
     - +0.127
     - +0.084
     - hold at a lane's capture in scan shift, 0.022 ns under the repair's
       own reading
   * - e0e6657
     - captures held at 0.14 ns in the second round
     - +0.127
     - +0.112
     - readout_ready's capture (setup), lane 0's capture in scan shift (hold)

Several trials between the second and third rows were judged by a quick
timing script that read the corner SPEFs of an earlier build, which
``make top-final`` doesn't renew; their figures were wrong and are not
given here.

The fix
-------

Each stage runs once per corner, in a session that loads that corner alone:
the slow pass repairs setup (and, in scan shift, the slow corner's hold with
a 0.40 ns margin and 12% on the wires for sign-off's 1.12 times the
capacitance), the fast pass repairs hold (0.20 ns in the functional mode,
0.25 ns in scan shift). Each pass extracts, reads the SPEF and reads the
constraints again, so the reference register is chosen as sign-off chooses
it, with the kit's via resistance. ``flow/meltwater.mk`` runs a stage per
corner when ``TOP_SHIFT_HOLD_CORNERS`` or ``TOP_ECO_CORNERS`` is set, which
only the grade does.

The boundary-scan paths at the ports (from each functional input to its
capture flop, and from the TAP to each output that it drives in EXTEST) are
kept out of the hold repairs (``scan_port_paths.tcl``). Before the routing,
where such a net also feeds core logic, those loads get a buffer of their own
beside the driver (187 nets), so that their hold delay goes on their own
branch. The captures themselves get a second scan-shift round in which only
the net into each capture flop may take delay, held at 0.14 ns: sign-off read
them from 0.056 ns better to 0.022 ns worse than the repair did.

.. list-table:: Before and after, sign-off at the slow (setup) and fast (hold) corners
   :header-rows: 1

   * - Figure
     - Release 1.1's stages (26a71e9)
     - The grade's stages (e0e6657)
   * - worst setup, ``func``
     - -0.442 ns
     - +0.127 ns
   * - worst hold (``shift``, fast)
     - +0.023 ns
     - +0.112 ns
   * - delay on readout_ready's capture path
     - 0.73 ns (one ``dlygate4sd3``)
     - none
   * - electrical, clocks
     - pass
     - pass

Second hold round on the captures
---------------------------------

The partition was rebuilt for its SRAM branches (commit 7ad7008), and the top
was built again on its new views. The quick sign-off of that top
(``--only slack,electrical,clocks``) read setup +0.022 ns, under the goal of
+0.10 ns, on readout_ready's capture:

.. code-block:: text

   7.0921 v readout_ready (in)
   7.2182 v input1772/X (sg13g2_buf_8)
   7.3636 ^ u_boundary_scan.u_readout_ready._04_/Y (sg13g2_a22oi_1)
   7.6826 v u_boundary_scan.u_readout_ready._06_/Y (sg13g2_o21ai_1)
   7.8054 v hold10897/X (sg13g2_buf_1)
   0.0218   slack (MET)

The buffer came from the routed scan-shift stage's second round at the fast
corner, which aimed the captures' hold at 0.14 ns. Read in that session,
readout_ready's capture had 0.129 ns, enough for the goal of 0.09 ns with
sign-off's deviation (0.022 ns), and 176 of the 186 captures lay under
0.14 ns. The round also gave lane2_data[21]'s capture a
``sg13g2_dlygate4sd1_1`` (0.385 ns at the slow corner), which left it
+0.070 ns of functional setup. A capture's hold in shift and its setup in
the functional mode lie on the same cells, so every ns of hold delay at the
fast corner costs about 2.5 ns of setup at the slow one.

The second round now aims at 0.12 ns and uses buffers only, since their
steps are finer than the delay cells' (commit c1ca70d).

.. list-table:: Quick sign-off of the top on the rebuilt partition
   :header-rows: 1

   * - Figure
     - Round at 0.14 ns, delay cells
     - Round at 0.12 ns, buffers (c1ca70d)
   * - worst setup, ``func`` slow
     - +0.022 ns (readout_ready capture)
     - +0.138 ns (readout_ready capture)
   * - worst hold
     - +0.119 ns
     - +0.102 ns
   * - electrical, clocks
     - pass
     - pass

readout_ready's capture
-----------------------

The input's paths into ``u_readout_merge`` have +1.25 ns of setup, because
both ends are core_clk registers and the tree's latency cancels. The tight
path is the capture into the input cell's own flop, which tck clocks, under
the crossing's ``set_max_delay 8.0 -ignore_clock_latency``. Its lines on the
layout of commit c1ca70d:

.. code-block:: text

   3.2549 ^ u_frame_sequencer.cfg_frames[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   7.0549 v input external delay
   7.0921 v readout_ready (in)
   7.2182 v input1772/X (sg13g2_buf_8)
   7.3637 ^ u_boundary_scan.u_readout_ready._04_/Y (sg13g2_a22oi_1)
   7.4605 v rebuffer2536/Y (sg13g2_inv_2)
   7.5707 ^ rebuffer2537/Y (sg13g2_inv_4)
   7.6777 v u_boundary_scan.u_readout_ready._06_/Y (sg13g2_o21ai_1)
   7.6779 v u_boundary_scan.u_readout_ready.shift_out$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)
   8.0000    max_delay
   -0.1837   library setup time
   0.1384    slack (MET)

The input's 3.8 ns budget counts from the clock's arrival at the reference
register, 3.255 ns after the clock port through the clock mux and 13 levels
of the top's tree, so the data is at the port 7.055 ns after the edge. The
max delay ignores the latency at both ends and does not give those 3.255 ns
back. Of the 8.0 ns, 0.184 ns go to the flop's setup, and 0.76 ns remain from
the port to the flop, about 0.45 ns once the input buffer and the cell's mux
are taken off. The cells of the path take 0.62 ns, so the slack is set by the
depth of the top's tree at the reference register and not by the wire. A
shallower core tree at the top, or a budget for this capture that counts
from the clock port, would give the path its slack back. Neither is in this
release.

Where the repairs sit
---------------------

A census of the top's final database (commit c1ca70d's layout, from the
instances' names, their places and the cells that each chain of them drives)
finds 6,782 repair cells, all in the strip under the partitions
(y < 183.7 um):

.. list-table:: Repair cells of the top by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Where they sit
   * - ``wire``, ``load_slew``, ``max_cap``, ``fanout`` (design repair)
     - 2,326, 1,060, 36, 96
     - 2,465 of them on nets that a partition's pin drives, 1,000 to
       3,500 um long
   * - ``rebuffer`` (setup repair)
     - 1,150
     - 201 in the boundary-scan register, 174 in ``u_readout_merge``, 206
       behind the partitions' pins
   * - ``hold``
     - 1,930
     - scan chains and the scan enable, see below
   * - ``scan_port_split``
     - 184
     - one on each kept boundary-scan net that also has core loads

The design repair follows the floorplan and not the loads. ``u_readout_merge``
sits in the middle of the strip (x = 1,742 to 2,053 um) and
``u_register_file`` at its west end (x = 65 to 348 um), while the four
partitions' pins are spread over 3,760 um. The lanes' readout data and the
partitions' status therefore run 1,000 to 3,500 um along the strip, and the
chains of buffers on them span 1,740 um at the median. No pin of the top is
near its load limit: at the slow corner, with the final wires, every repair
cell and every logic cell drives under half its limit, and the most loaded
pins are the partitions' ``readout_data`` outputs at 63 to 66% of 0.3 pF.

The hold buffers feed 665 scan-in pins (``SCD``) of 612 flops, 795 scan-enable
pins (``SCE``) of 360 flops, and 1,492 data pins of 787 flops, of which 382
in the boundary-scan register, whose shift path runs through the data pin.
1,170 are ``sg13g2_buf_1``, 554 are delay cells. In scan shift the trees of
core_clk, fabric_clk and tck reach the flops at 1.08 to 1.23 ns at
the fast corner, so the clock branches do not cause them. The chains' hops
from one flop's Q to the next flop's scan input have almost no logic, and the
repairs aim above the goal (0.25 ns in shift at the fast corner, 0.20 ns in
the functional mode) because sign-off read hold up to 0.022 ns below the
sessions, so nearly every hop takes a buffer. The scan enable has a
minimum input delay of 0 ns at its port and reaches the flops after about
1.2 ns of tck tree. Its buffers leave the scan-enable pins 0.29 to 0.43 ns of hold at
worst and 0.47 to 1.01 ns at the median of each block, more than the goal
needs.

The figures are from this layout, not from commit e0e6657's, whose slow
session added about 2,100 design-repair buffers and whose fast sessions
added about 430 hold buffers in the functional mode and 1,200 in scan shift.
No change to the layout was made for them in this release. Stitching the
chains in an order that leaves one cell of logic or wire between neighbours,
aiming the routed hold rounds closer to the goal once sign-off's deviation is
better known, and placing ``u_register_file`` nearer the partitions' status
pins are the levers for a later one. Release 1.3 took out the causes that the
reports showed and left 2,274 repair cells (runs/grade_125mhz_recovery.rst).

What stays open
---------------

readout_ready's boundary-scan capture remains the top's worst setup path.
Any later hold repair on that input takes it under the goal.
