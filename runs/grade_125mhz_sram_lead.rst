SRAM clock lead of the 125 MHz speed grade
==========================================

At 8.0 ns each bank's clock pins must lead the registers around the bank by
0.6 to 0.8 ns at the slow corner (specification, section Speed grade at
125 MHz). The lead is derived once with 5% OCV on both clock branches: below
0.6 ns the read path and the hold budget of the SRAM inputs run short, above
0.8 ns the read-modify-write loop into port B does. ``make sram-clock-lead``
on the grade (``make grade-stages STAGES=sram-clock-lead``) checks it on the
final netlist and SPEF, and its bad inputs (``sram-clock-lead-faults``) run in
``make grade-signoff``.

Each bank's clock pins hang on a branch of their own, tapped from the
register tree where it brings them the lead
(``grade_125mhz/flow/lane_partition/sram_clock.tcl``).

First build: banks 2 and 3 short
--------------------------------

With the taps of release 1.1's script (one branch buffer, the 24 tree nets
nearest the target in estimated arrival), commit ccc02fe gave:

.. code-block:: text

   PASS u_bank0.u_ram.u_macro/A_CLK: pin 0.825 ns, 131 registers at 1.590 ns, lead 0.764 ns
   PASS u_bank1.u_ram.u_macro/A_CLK: pin 0.825 ns, 131 registers at 1.563 ns, lead 0.738 ns
   FAIL u_bank2.u_ram.u_macro/A_CLK: pin 0.980 ns, 131 registers at 1.565 ns, lead 0.586 ns
   FAIL u_bank3.u_ram.u_macro/A_CLK: pin 0.979 ns, 131 registers at 1.568 ns, lead 0.589 ns

The tree has the root (0.19 ns) and then leaves (0.60 to 0.94 ns) and no
level between them. The early leaf that serves banks 0 and 1 is full at eight
loads, and the nearest leaf with room put banks 2 and 3 at 1.04 ns. A
stronger branch buffer changed nothing (0.563 and 0.565 ns in the estimate).

Trials
------

.. list-table::
   :header-rows: 1

   * - Branch to banks 2 and 3
     - Estimated lead (ns)
     - Lead at the check (ns)
     - Outcome
   * - nearest leaf with room, one buffer
     - 0.56, 0.57
     - 0.586, 0.589
     - under the window
   * - the root's own net, a delay cell beside the branch buffer
     - 0.67, 0.64
     - passed
     - every register 0.16 ns later: the 1,000 um wire loaded the root
   * - a tap of their own beside the root (``sram_clock_root_tap``), a
       delay cell beside the branch buffer
     - 0.72, 0.65
     - 0.961, 0.966 (not valid, see below)
     - read as over the window
   * - the same, with 0.29 ns taken off that wire's estimate (commit 3352541)
     - 0.77, 0.65
     - 0.698, 0.699 (not valid, see below)
     - read as in the window
   * - the same, with the branch's nets named apart from their cells
     - 0.77, 0.65
     - 0.314, 0.315
     - under the window

In the third and fourth rows the new nets were named like the cells that
drive them (``sram_clock_root_tap``, ``u_bank2.sram_clock_stage``). The
router's extraction, and sign-off's, then left both nets without parasitics
(sign-off's parasitics check named them), so the check read the branch with
no wire at all, 0.29 ns early. The 0.29 ns taken off the estimate came from
that reading and is wrong: with the nets named apart
(``sram_clock_root_tap_out``, ``sram_clock_stage_out``) the estimate of the
third row was right, and the fourth row's choice, a ``sg13g2_dlygate4sd2_1``
stage, clocks banks 2 and 3 0.29 ns later than aimed.

Layout of the first whole sign-off
----------------------------------

The layout of the whole sign-off of commit d978428 had the fifth row's branch:

.. code-block:: text

   PASS u_bank0.u_ram.u_macro/A_CLK: pin 0.875 ns, 131 registers at 1.618 ns, lead 0.744 ns
   PASS u_bank1.u_ram.u_macro/A_CLK: pin 0.872 ns, 131 registers at 1.598 ns, lead 0.726 ns
   FAIL u_bank2.u_ram.u_macro/A_CLK: pin 1.282 ns, 131 registers at 1.596 ns, lead 0.314 ns
   FAIL u_bank3.u_ram.u_macro/A_CLK: pin 1.284 ns, 131 registers at 1.599 ns, lead 0.315 ns

The check failed, and the item stood in ``signoff/pending``. The partition's
whole sign-off passed with these leads (setup +0.366 ns, worst at a table
gate's enable, hold +0.110 ns), so the banks' read paths and the hold into
their inputs were met, with more hold delay on banks 2 and 3 than the window
was derived to allow.

.. list-table:: Before and after, partition sign-off (slow for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - Nearest leaf (ccc02fe)
     - Root's tap (commit d978428's layout)
   * - leads of banks 2 and 3, slow
     - 0.586, 0.589 ns
     - 0.314, 0.315 ns
   * - worst setup
     - +0.279 ns
     - +0.366 ns (whole run)
   * - worst hold
     - +0.120 ns
     - +0.110 ns (whole run)

The partition's quick sign-off of commit 3352541 read +0.143 ns of setup on
bank 2's read-modify-write into ``B_DIN[31]``, on the same unextracted
branch, and is not a figure of the layout.

Branch chosen with all branches in place
----------------------------------------

Dropping the correction alone (a trial in a folder of its own, not
committed) picked a ``sg13g2_buf_2`` stage under a ``sg13g2_buf_16`` branch
buffer for bank 2, estimated at 0.720 ns of lead, and the check read 0.609 ns
at banks 2 and 3. Reading that trial's own estimate again on its tree-stage
database and its routed check pin by pin showed where the 0.11 ns went:

.. code-block:: text

   estimate, tree stage:   u_bank2.sram_clock_stage/X 0.821 | u_bank2.u_ram.u_macro/A_CLK 0.979 | registers 1.627
   check, final netlist:   u_bank2.sram_clock_stage/X 0.816 | u_bank2.u_ram.u_macro/A_CLK 0.977 | registers 1.585

Bank 2's pins came 0.07 ns later than the figure it was chosen by, because
bank 3 was hung on bank 2's stage afterwards and loaded it. With every branch
in place the estimate priced the pins within 2 ps, and the rest of the error
(0.04 ns) was the registers, which arrive earlier once routed.

``grade_125mhz/flow/lane_partition/sram_clock.tcl`` now chooses each bank's
stage and branch buffer together, and afterwards chooses every stage and
branch buffer again, twice round, for the least squared error of the four
leads against 0.7 ns with all branches in place. Three builds of the
partition (``make grade-stages STAGES="final views image"`` and ``make
grade-stages STAGES=sram-clock-lead``) were read pin by pin in the same way
before the fourth was kept:

.. list-table:: Branch of banks 2 and 3 from the root's tap, lead at the slow corner
   :header-rows: 1

   * - Branch
     - Estimated lead (ns)
     - Lead at the check (ns)
     - Outcome
   * - ``sg13g2_buf_2`` stage, ``sg13g2_buf_2`` branch buffers
     - 0.698, 0.701
     - 0.629, 0.632
     - pins 0.033 ns later and registers 0.035 ns earlier than estimated
   * - no stage, ``sg13g2_buf_4`` branch buffers on the tap (aimed 0.05 ns
       later)
     - 0.784, 0.788
     - 0.809, 0.820
     - over the window; the 1,000 um wire into two buffers was estimated
       0.035 ns slow
   * - ``sg13g2_buf_8`` stage and branch buffers (aimed 0.04 ns later)
     - 0.730, 0.734
     - 0.738, 0.737
     - in the window, 0.04 ns over its centre
   * - ``sg13g2_buf_8`` stage, ``sg13g2_buf_16`` branch buffers, cells from
       ``sg13g2_buf_4`` up, aimed at 0.7 ns (kept)
     - 0.718, 0.721
     - 0.668, 0.669
     - in the window

The script keeps the last row's rules: stage and branch buffer from
``sg13g2_buf_4`` up, because the weak ``sg13g2_buf_2`` was estimated
optimistic, and the root's tap only through a stage, because the wire driven
straight into the branch buffers was estimated pessimistic. No offset is
added to the estimate: the third row's 0.04 ns, taken from the first row's
registers, put the banks 0.04 ns over the centre once the cells changed.

Result
------

Commit 7ad7008, final netlist and SPEF of the partition:

.. code-block:: text

   PASS u_bank0.u_ram.u_macro/A_CLK: pin 0.879 ns, 131 registers at 1.589 ns, lead 0.710 ns
   PASS u_bank1.u_ram.u_macro/A_CLK: pin 0.880 ns, 131 registers at 1.572 ns, lead 0.692 ns
   PASS u_bank2.u_ram.u_macro/A_CLK: pin 0.897 ns, 131 registers at 1.564 ns, lead 0.668 ns
   PASS u_bank3.u_ram.u_macro/A_CLK: pin 0.897 ns, 131 registers at 1.566 ns, lead 0.669 ns
   corner slow, lead bounds 0.6 0.8: PASS
   corner fast, lead bounds positive: PASS (0.238 to 0.301 ns)

.. list-table:: Estimate at the tree stage against the check, slow corner
   :header-rows: 1

   * - Bank
     - Cells
     - Pins, estimate / check (ns)
     - Registers, estimate / check (ns)
     - Lead, estimate / check (ns)
   * - 0
     - ``sg13g2_buf_4`` on leaf 0
     - 0.937 / 0.879
     - 1.612 / 1.589
     - 0.675 / 0.710
   * - 1
     - ``sg13g2_buf_4`` on leaf 0
     - 0.937 / 0.880
     - 1.626 / 1.572
     - 0.689 / 0.692
   * - 2
     - ``sg13g2_buf_8`` stage, ``sg13g2_buf_16``
     - 0.895 / 0.897
     - 1.613 / 1.564
     - 0.718 / 0.668
   * - 3
     - the same stage, ``sg13g2_buf_16``
     - 0.897 / 0.897
     - 1.618 / 1.566
     - 0.721 / 0.669

The estimate's error on the leads is +0.035, +0.003, -0.050 and -0.052 ns.
The branches from the root's tap are priced within 2 ps; their registers
arrive about 0.05 ns earlier once routed, which banks 0 and 1 share through
their leaf and banks 2 and 3 don't. The leads of banks 2 and 3 are 0.032 ns
under the window's centre and 0.068 ns inside its lower edge.

.. list-table:: Before and after, partition
   :header-rows: 1

   * - Figure
     - Commit d978428's layout
     - Commit 7ad7008
   * - leads of banks 0 to 3, slow
     - 0.744, 0.726, 0.314, 0.315 ns
     - 0.710, 0.692, 0.668, 0.669 ns
   * - worst setup (quick sign-off, slack group)
     - +0.366 ns (whole run)
     - +0.315 ns
   * - worst hold (quick sign-off, slack group)
     - +0.110 ns (whole run)
     - +0.120 ns

The ``grade-sram-clock-lead`` row has left ``signoff/pending``. The
partition's figures of record are those of the release run in Meltwater-SFE
releases, section Release 1.2.
