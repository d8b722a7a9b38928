Top timing of the 125 MHz speed grade
=====================================

.. image:: grade_125mhz_top.png

*The grade's routed top, drawn from its final DEF by ``make grade-stages
STAGES=top-image`` (commit 94fad61's build).*

The grade's top is built from synthesis at 8.0 ns on release 1.1's floorplan
and closed by its own ECO and scan-shift stages
(``grade_125mhz/flow/meltwater/eco.tcl`` and ``shift_hold.tcl``). Release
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

What it costs and what stays open
---------------------------------

The slow-corner session sees more pins near their load limits than a
two-corner one did, and its design repair added about 2,100 buffers. The fast
passes added about 430 hold buffers in the functional mode and 1,200 in scan
shift. The top stays far under its cell ceiling, but the grade's top draws
more power than release 1.1's for these cells (section Power of the
integration notes gives the figure).

readout_ready's boundary-scan capture is the top's worst setup path, at
+0.127 ns of the +0.10 ns goal, with no delay cell on it: its budget is the
core period less the input delay of 3.8 ns and the reference register's
latency, about 0.45 ns of wire. Any later hold repair on that input would
take it under the goal.
