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
     - 0.961, 0.966
     - over the window: the estimate priced the 1,000 um wire 0.29 ns
       slower than the extracted one
   * - the same, with 0.29 ns taken off that wire's estimate
     - 0.77, 0.65
     - 0.698, 0.699
     - in the window, tree latency unchanged (registers' mean 1.625 ns)

The last row is commit 3352541. Bank 2's branch is the root's tap, a
``sg13g2_dlygate4sd2_1`` and a ``sg13g2_buf_16`` beside the bank, and bank 3
hangs on the delay cell's output through its own ``sg13g2_buf_8``.

Result
------

.. code-block:: text

   PASS u_bank0.u_ram.u_macro/A_CLK: pin 0.875 ns, 131 registers at 1.618 ns, lead 0.744 ns
   PASS u_bank1.u_ram.u_macro/A_CLK: pin 0.872 ns, 131 registers at 1.598 ns, lead 0.726 ns
   PASS u_bank2.u_ram.u_macro/A_CLK: pin 0.898 ns, 131 registers at 1.596 ns, lead 0.698 ns
   PASS u_bank3.u_ram.u_macro/A_CLK: pin 0.900 ns, 131 registers at 1.599 ns, lead 0.699 ns
   corner slow, lead bounds 0.6 0.8: PASS
   corner typ, lead bounds positive: PASS
   corner fast, lead bounds positive: PASS

The leads are 0.46 to 0.48 ns at the typical corner and 0.30 to 0.35 ns at
the fast one.

.. list-table:: Before and after, partition sign-off (slow for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - Nearest leaf (ccc02fe)
     - Root's tap (3352541)
   * - leads of banks 2 and 3, slow
     - 0.586, 0.589 ns
     - 0.698, 0.699 ns
   * - worst setup
     - +0.279 ns
     - +0.143 ns, bank 2's read-modify-write into ``B_DIN[31]``
   * - worst hold
     - +0.120 ns
     - +0.110 ns

The larger lead costs banks 2 and 3 their read-modify-write margin: the write
port is clocked 0.11 ns earlier, and the path into ``B_DIN[31]`` of bank 2
carries two ``sg13g2_dlygate4sd3_1`` from the hold repair (1.25 ns at the
slow corner). Why the repair needed that much there was not examined. Bank
2's loop is the partition's worst path, at +0.143 ns of the +0.10 ns goal. The 0.29 ns correction is a figure of this layout and wire; a
change to the floorplan or the tree must measure it again, and the check
above is what catches a miss.
