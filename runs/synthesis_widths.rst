Decode width at the first synthesis
===================================

The partition was synthesized at each allowed ``DECODE_WIDTH`` from one copy
of the RTL, with only the package constant changed (``make widths``). The
slow library, the partition's functional constraints and the flow's
synthesis settings were used, so registers keep their names and every flop is
still a plain ``sg13g2_dfrbpq_1``. Cell area excludes the four SRAMs
(602,600 um2).

=====  ======  =========  ==============  =======================
Width  Cells   Registers  Cell area, um2  Estimated slack, ns
=====  ======  =========  ==============  =======================
3      15,000  2,123      221,467         0.08
4      16,615  2,145      237,167         0.08
5      19,413  2,167      264,792         0.05
=====  ======  =========  ==============  =======================

A second run on a later RTL, with the modules kept for naming, gave 13,783,
15,525 and 18,178 cells (212,445, 229,451 and 257,252 um2). Both times width
4 lies nearest the planned 16,000 cells, so the rule "nearest 16,000" and the
throughput goal agree. Width 3 would save about 1,600 cells (7% of the cell
area) and cap the partition at three hits a cycle, width 5 costs about 2,700
cells (12%) and gains nothing, since four banks retire at most four hits a
cycle.

In every build the latest path is in the parser, from its length table to the
clock gate of the table (``u_parser.table_complete[6]`` to
``u_parser.u_table_gate.u_cell/GATE`` at width 4, FLOW-046).

Scan flops add 14.5 um2 to each register, so the width-4 partition carries
about 268,300 um2 of cells into the floorplan. The outline was sized from
that figure (see the first placement).

The decision on the width is not part of this run. No layout was made at
widths 3 and 5.
