Timing with the kit's Liberty revision 0.1.4
============================================

Sign-off times the cells with the flow platform's copy of the kit's
standard-cell Liberty, revision 0.1.3, and since this release so do flat
timing and every timing view and constraint that is handed off. The kit on
this machine ships revision 0.1.4, which the flow's synthesis, placement,
clock trees and repairs use. A library update is the next change that will
meet the block, so both levels and the flat design were timed on their final
layouts with revision 0.1.4, with no change to the layout.

Method
------

``make library-update`` runs OpenSTA once for each level or the flat design,
mode (func, shift) and corner (slow, fast), one corner a session, on the final
netlist, the corner's parasitics (``make corner-spef``) and the committed
constraints. Each session reads the parasitics before the constraints. Each
run is made twice, with the revision that sign-off reads and with the kit's,
so the change between the two columns is the library's alone. The top alone
reads the partition's timing view of the same revision: views written with
0.1.4 for that column, the hand-off views for the other. The flat design is
timed by the flat timing script. The sign-off column is the figure of release
1.0's whole sign-off run of the same layout, which extracts the parasitics
on its own (see Own timing against sign-off).

Results
-------

Run of 2026-12-21, 06:02 to 06:25 UTC, on release 1.0's layouts (the final
DEFs of its sign-off runs) with the scripts of commit ``5b76179`` and the
order fix described below, which is not yet committed and will land in the
next commit. Make would have rebuilt layout stages first, because an input of
the ECO stage had changed in the working copy, so the timing commands of the
``library-update`` rules and its table script were run by hand. The
partition's views with 0.1.4 were kept from the previous run of 2026-12-20.

.. code-block:: text

   worst slack (ns), own timing with revision 0.1.3 (sign-off's) and 0.1.4 (update), beside sign-off's figures
   level           mode   corner check   sign-off     0.1.3     0.1.4   change
   lane_partition  func   slow   setup      0.217     0.104    -0.067   -0.171
   lane_partition  func   slow   hold       0.306     0.305     0.271   -0.034
   lane_partition  func   fast   setup      3.074     3.069     3.055   -0.014
   lane_partition  func   fast   hold       0.111     0.113     0.093   -0.020
   lane_partition  shift  slow   setup      9.416     9.357     9.303   -0.054
   lane_partition  shift  slow   hold       0.306     0.305     0.271   -0.034
   lane_partition  shift  fast   setup     13.381    13.364    13.336   -0.028
   lane_partition  shift  fast   hold       0.111     0.113     0.093   -0.020
   meltwater       func   slow   setup      0.297     0.286     0.249   -0.037
   meltwater       func   slow   hold       0.319     0.318     0.307   -0.011
   meltwater       func   fast   setup      2.593     2.588     2.576   -0.012
   meltwater       func   fast   hold       0.105     0.105     0.100   -0.005
   meltwater       shift  slow   setup      0.457     0.420     0.328   -0.092
   meltwater       shift  slow   hold       0.319     0.318     0.307   -0.011
   meltwater       shift  fast   setup      2.259     2.246     2.194   -0.052
   meltwater       shift  fast   hold       0.105     0.105     0.090   -0.015
   flat            func   slow   setup          -     0.104    -0.067   -0.171
   flat            func   slow   hold           -     0.305     0.271   -0.034
   flat            func   fast   setup          -     2.588     2.576   -0.012
   flat            func   fast   hold           -     0.105     0.093   -0.012
   flat            shift  slow   setup          -     0.427     0.350   -0.077
   flat            shift  slow   hold           -     0.305     0.271   -0.034
   flat            shift  fast   setup          -     2.299     2.256   -0.043
   flat            shift  fast   hold           -     0.105     0.090   -0.015

Findings
--------

With revision 0.1.4 the partition misses setup at the slow corner in the
func mode. The parser's table gate enable, its worst path at sign-off too,
loses 0.171 ns, from +0.104 to -0.067 ns in the project's own timing. Timed
with sign-off's extraction of the same layout and revision 0.1.4, the path
keeps +0.046 ns. The flat design misses at the same path. The top alone in
shift mode goes from +0.420 to +0.328 ns on the output budget of
``ahb_hrdata[26]``. Hold stays met everywhere, with 0.090 ns left at the
top's shift mode at the fast corner.

A library update therefore needs the partition's table gate enable path
repaired before the project's own timing passes with it. Nothing else moves
by more than 0.1 ns.

Own timing against sign-off
---------------------------

Two causes separated the project's own timing from sign-off's on the same
layouts. The first was an error in the timing scripts and is fixed. The
second is a difference of extractors and stays.

The top's shift-mode budgets count from the clock arrival at a reference
register, which ``at_mean_arrival`` in the constraints picks as the register
nearest the mean arrival of ``tck`` at the time the constraints are read.
The level and flat timing scripts read the constraints before the
parasitics, so the pick was made on a tree without its wires. Once the
parasitics were in, that register's clock arrived at 2.520 ns (midway between
early and late) against a mean of 2.857 ns, and every output budget ended
0.34 ns early. Sign-off reads its parasitics first. Both scripts now read
every level's parasitics before the constraints. The worst setup path of the
top in shift mode at the slow corner with revision 0.1.3, constraints read
first:

.. code-block:: text

   Endpoint: ahb_hrdata[26] (output port clocked by tck)
                                          26.1309   data arrival time
                       0.0644    0.0016   42.6461 ^ u_boundary_scan.g_lane[3].u_ready.shift_out$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
                               -16.0000   26.1961   output external delay
                                           0.0653   slack (MET)

Parasitics read first:

.. code-block:: text

   Endpoint: ahb_hrdata[26] (output port clocked by tck)
                                          26.1309   data arrival time
                       0.0883    0.0012   43.0004 ^ u_readout_merge.slot_data[2][61]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               -16.0000   26.5504   output external delay
                                           0.4195   slack (MET)

Sign-off's report of the same path picks the same register:

.. code-block:: text

   Endpoint: ahb_hrdata[26] (output port clocked by tck)
                                          26.0835   data arrival time
                       0.0857    0.0011   42.9905 ^ u_readout_merge.slot_data[2][61]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               -16.0000   26.5405   output external delay
                                           0.4569   slack (MET)

The partition's worst path, the table gate enable at the slow corner in the
func mode, reads 0.113 ns less slack in the project's own timing than at
sign-off. The whole difference is in the parasitics. The project's corner
parasitics come from the router's extraction, made once and scaled to each
corner, and sign-off extracts with OpenRCX and the same rules file. The
level timing script fed sign-off's parasitics gives exactly the arrivals
and slack of sign-off's report. With the router's extraction:

.. code-block:: text

        5    0.0903    0.5733    0.7456    2.2098 ^ u_parser.table_length[11][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.1264    0.0015    8.4263 v u_parser.u_table_gate.u_cell/GATE (sg13g2_slgcp_1)
                                           0.1036   slack (MET)

With sign-off's extraction:

.. code-block:: text

        5    0.0884    0.5612    0.7353    2.1906 ^ u_parser.table_length[11][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.1211    0.0013    8.3141 v u_parser.u_table_gate.u_cell/GATE (sg13g2_slgcp_1)
                                           0.2166   slack (MET)

``scripts/spef_compare.py`` on the slow corner of the same layout puts the
router's extraction 2.59 % above sign-off's in total capacitance, split very
differently between ground (-30.95 %) and coupling (+48.56 %), with
resistance 0.59 % lower. Nets of 20 fF and more agree within 1.6 % for half
of them and 4.9 % for 95 %.

Worst slack with revision 0.1.3, in ns. The old order is the previous run of
``make library-update`` (2026-12-20, 23:52 UTC), the new order is the run
above, and sign-off is release 1.0's run.

=====================  ======  =====  =========  =========  ========
Level and mode         Corner  Check  Old order  New order  Sign-off
=====================  ======  =====  =========  =========  ========
top, shift             slow    setup  0.065      0.420      0.457
top, shift             slow    hold   0.212      0.318      0.319
top, shift             fast    setup  2.139      2.246      2.259
top, shift             fast    hold   0.053      0.105      0.105
partition, func        slow    setup  0.104      0.104      0.217
=====================  ======  =====  =========  =========  ========

The partition's remaining difference comes from the extractors and is not
changed. The project's own timing at the slow corner therefore reads about
0.11 ns pessimistic against sign-off on the table gate enable path, and the
other figures of the results stay within 0.06 ns of sign-off. Fed
sign-off's parasitics in sessions run by hand on the same layouts, the level
timing script reads both levels, both modes and both corners within 8 ps of
sign-off.

Unchecked
---------

The typical corner was not timed, and no crosstalk is applied, as in
sign-off. The SRAM views have one revision, the same in both columns. The
layout was not repaired for revision 0.1.4 in this run, so the effect of the
repairs that an update would bring is not part of it. The remaining
difference of up to 8 ps at the top's slow corner, with sign-off's
parasitics, was not traced. The hand-off constraint scripts already read the
parasitics before the constraints and were not changed.
