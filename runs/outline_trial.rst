Partition outline at 52%
========================

The specification starts the partitions at 52% utilization. The frozen RTL
measures 260,836 um2 of cells at the floorplan, which asks for 344 rows of
the 909.6 um wide core (51.9%). The first outline kept 348 rows (50.5%): a
copy of the flow at 344 rows (run ``outline-344-rows``) had routed clean
with +0.08 ns of setup against +0.32 ns, and that margin was kept instead of
the area. The locked limits now bound the partition's die to 1,190,000 to
1,200,000 um2 (343 to 345 rows), so the partition is built at 344 rows and
the margin is recovered on the layout.

Worst path
----------

At 344 rows one path is tight and the next is 0.29 ns behind it. It runs
from the parser's length table to the enable of the table's own clock gate
(``u_parser.u_table_gate``). The enable is the end of the boundary carry
(the chain of ``DECODE_WIDTH`` one-hot selects decides whether the group
finishes the word), about 25 cells deep. It is launched by registers behind
the gate and captured at the gate's clock pin, which sits near the root of
the tree, so the four levels of tree behind the gate count against it::

   clkbuf_0_core_clk/X (sg13g2_buf_16)                  0.427
   u_parser.u_table_gate.u_cell/GCLK (sg13g2_slgcp_1)   0.754
   clkbuf_leaf_43_u_parser__0002_/X (sg13g2_buf_2)      1.347
   u_parser.table_length[0][4]/CLK                      1.349   launch
   u_parser.u_table_gate.u_cell/GATE                    7.764   arrival
   u_parser.u_table_gate.u_cell/CLK                     8.936   capture, 0.89 ns of skew

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
     - Result
   * - ``outline-344-rows``
     - copy of the flow at 344 rows
     - +0.08
     - not run
     - not run
     - routed clean, six detailed-route passes
   * - ``partition-344-1``
     - 344 rows in the flow, ECO stage after routing
     - +0.076
     - -0.007
     - not run
     - table gate enable missed; ``scan_en`` met logic with no port buffer
   * - ``partition-344-clones``
     - gates of more than 80 registers cloned, one clone for each group of
       registers that lie together
     - -0.399 routed, +0.052 after the ECO
     - not run
     - not run
     - skew at the table gate 0.58 ns, but the enable drove four gates across
       the parser and arrived 0.7 ns later; not kept
   * - ``partition-344-2``
     - port buffer on ``scan_en`` before timing-driven placement; ECO repairs
       setup to a margin of 0.12 ns on wires extracted with the kit's via
       resistance
     - +0.212
     - +0.217
     - +0.111
     - kept

Cloning the table gate attacks the skew, and it did cut the tree behind each
clone to three levels, but the gain went into the enable's own wire to four
gates spread over the parser, so it was dropped. Of the changes that were
kept, only the ECO margin is aimed at the path. The port buffer on
``scan_en`` was needed for the electrical check (every switching port needs a
buffer), and with it the placer put the parser's cells differently: the same
path then came out at +0.217 ns at sign-off. That gain is a different
placement, not a cure of the path, so the ECO stage repairs setup to 0.12 ns
on wires extracted as sign-off extracts them (the flow's own extraction had
read the first 344-row layout 0.08 ns better than sign-off did) and guards
the margin in later runs.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 348 rows
     - 344 rows
   * - die (um)
     - 909.6 x 1,330.56
     - 909.6 x 1,315.44
   * - die area (um2)
     - 1,210,277
     - 1,196,524
   * - utilization at the floorplan
     - 50.5%
     - 51.9%
   * - setup slack, sign-off, slow corner
     - +0.298 ns
     - +0.217 ns
   * - hold slack, sign-off, fast corner
     - +0.097 ns
     - +0.111 ns

The top keeps its die, so its strip below the partitions grows by 15.12 um
to 183.70 um.

Unchecked
---------

The cloning trial and ``partition-344-1`` were not given a whole sign-off
run. The recovery rests on one placement, and no second seed was tried.
