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

Result
------

The layout signed off has the fifth row's branch:

.. code-block:: text

   PASS u_bank0.u_ram.u_macro/A_CLK: pin 0.875 ns, 131 registers at 1.618 ns, lead 0.744 ns
   PASS u_bank1.u_ram.u_macro/A_CLK: pin 0.872 ns, 131 registers at 1.598 ns, lead 0.726 ns
   FAIL u_bank2.u_ram.u_macro/A_CLK: pin 1.282 ns, 131 registers at 1.596 ns, lead 0.314 ns
   FAIL u_bank3.u_ram.u_macro/A_CLK: pin 1.284 ns, 131 registers at 1.599 ns, lead 0.315 ns

The check fails, and the item stands in ``signoff/pending``. The partition's
whole sign-off passes with these leads (setup +0.366 ns, worst at a table
gate's enable, hold +0.110 ns), so the banks' read paths and the hold into
their inputs are met, with more hold delay on banks 2 and 3 than the window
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

Not done
--------

The next attempt drops the 0.29 ns correction and chooses the stage and the
branch buffer together. A trial of exactly that, in a folder of its own and
not committed, picked a ``sg13g2_buf_2`` stage under a ``sg13g2_buf_16``
branch buffer for bank 2 (estimated lead 0.720 ns), and the check on its
final netlist read:

.. code-block:: text

   PASS u_bank0.u_ram.u_macro/A_CLK: pin 0.873 ns, 131 registers at 1.609 ns, lead 0.736 ns
   PASS u_bank1.u_ram.u_macro/A_CLK: pin 0.869 ns, 131 registers at 1.594 ns, lead 0.725 ns
   PASS u_bank2.u_ram.u_macro/A_CLK: pin 0.977 ns, 131 registers at 1.585 ns, lead 0.609 ns
   PASS u_bank3.u_ram.u_macro/A_CLK: pin 0.981 ns, 131 registers at 1.590 ns, lead 0.609 ns

Banks 2 and 3 then sit 9 ps inside the window's lower edge. The trial was not
signed off, and adopting it needs a rebuild of both levels and both whole
sign-offs, which did not fit before the end of this work.
