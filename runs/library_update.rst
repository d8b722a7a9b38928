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
constraints. Each run is made twice, with the revision that sign-off reads
and with the kit's, so the change between the two columns is the library's
alone. The top alone reads the partition's timing view of the same revision:
views written with 0.1.4 for that column, the hand-off views for the other.
The flat design is timed by the flat timing script. The sign-off column is
the figure of the whole sign-off run of the same layout, which uses its own
extraction and its own treatment of port budgets, so the project's own
timing differs from it by up to 0.11 ns on the partition and 0.39 ns on the
top's shift-mode outputs.

Results
-------

Run of ``make library-update`` on 2026-12-20 at 23:52 UTC, on the layouts of
the whole sign-off runs recorded that evening (commit ``438c226``):

.. code-block:: text

   worst slack (ns), own timing with revision 0.1.3 (sign-off's) and 0.1.4 (update), beside sign-off's figures
   level           mode   corner check   sign-off     0.1.3     0.1.4   change
   lane_partition  func   slow   setup      0.217     0.104    -0.067   -0.171
   lane_partition  func   slow   hold       0.306     0.305     0.271   -0.034
   lane_partition  func   fast   setup      3.074     3.107     3.094   -0.013
   lane_partition  func   fast   hold       0.111     0.104     0.079   -0.025
   lane_partition  shift  slow   setup      9.416     9.446     9.395   -0.051
   lane_partition  shift  slow   hold       0.306     0.305     0.271   -0.034
   lane_partition  shift  fast   setup     13.381    13.403    13.375   -0.028
   lane_partition  shift  fast   hold       0.111     0.104     0.079   -0.025
   meltwater       func   slow   setup      0.297     0.312     0.275   -0.037
   meltwater       func   slow   hold       0.319     0.318     0.307   -0.011
   meltwater       func   fast   setup      2.593     2.563     2.551   -0.012
   meltwater       func   fast   hold       0.105     0.105     0.100   -0.005
   meltwater       shift  slow   setup      0.457     0.065    -0.030   -0.095
   meltwater       shift  slow   hold       0.319     0.212     0.162   -0.050
   meltwater       shift  fast   setup      2.259     2.139     2.083   -0.056
   meltwater       shift  fast   hold       0.105     0.053     0.021   -0.032
   flat            func   slow   setup          -     0.104    -0.067   -0.171
   flat            func   slow   hold           -     0.305     0.271   -0.034
   flat            func   fast   setup          -     2.563     2.551   -0.012
   flat            func   fast   hold           -     0.105     0.093   -0.012
   flat            shift  slow   setup          -     0.275     0.196   -0.079
   flat            shift  slow   hold           -     0.305     0.271   -0.034
   flat            shift  fast   setup          -     2.290     2.237   -0.053
   flat            shift  fast   hold           -     0.105     0.090   -0.015

Findings
--------

With revision 0.1.4 the partition misses setup at the slow corner in the
func mode: the parser's table gate enable, its worst path at sign-off too,
loses 0.171 ns, from +0.104 to -0.067 ns in this timing. Sign-off reads that
path at +0.217 ns with revision 0.1.3, so by the same change it would stand
near +0.05 ns, but sign-off was not run with 0.1.4 and that figure is an
estimate. The flat design misses at the same path. The top alone in shift
mode goes from +0.065 to -0.030 ns on the output budget of ``ahb_hrdata[26]``
in this timing, where sign-off reads +0.457 ns. Hold stays met everywhere,
with 0.021 ns left at the top's shift mode at the fast corner in this timing
(sign-off: +0.105 ns).

A library update therefore needs the partition's table gate enable path
repaired again before the block can be signed off with it. Nothing else
moves by more than 0.1 ns.

Unchecked
---------

The typical corner was not timed, and no crosstalk is applied, as in
sign-off. The SRAM views have one revision, the same in both columns.
Sign-off itself was not run with revision 0.1.4, because its configuration
names the Liberty it reads, and the layout was not repaired for it, so the
effect of the repairs that an update would bring is not known. Why the
project's own timing of the top in shift mode reads 0.39 ns less setup
slack and 0.05 to 0.1 ns less hold slack than sign-off was not traced.
