Top clock trees, routing and flat timing
========================================

The top was taken from its placement through the clock trees, routing,
extraction and GDS on the routed partition's views, and then timed flat with
its four partitions by ``make flat-timing``. Each row of the table below is
one build of the top; the causes and fixes follow.

=================  =========================================================  ==========================================
Run                What failed                                                Fix
=================  =========================================================  ==========================================
top-route-1        routed setup -1.03 ns; core tree 1.25 to 3.99 ns, tck      each tree starts at its own net: the
                   tree 0.24 to 4.01 ns                                       muxes' outputs and tck
top-route-2        four VDD-VSS shorts on TopMetal2 at the north taps;        the north taps cut every strap of the
                   reset recovery -0.78 ns                                    other rail that they cross; resets are
                                                                              bounded from their pins
top-route-3        sign-off (scratch copy): 11 unread inputs, 510 crossings   [[allow]] and [[crossing]] entries;
                   unlisted, 46 ports without a buffer, hold in shift         buffers at every switching port; the
                   -3.85 ns and port skew in shift 3.28 ns                    trees balanced for scan shift
flat-timing-1      func slow -0.55 ns, scan_out of a chain ending at bank 3   top registers 1.2 ns after the
                                                                              partitions' (below); scan ports get
                                                                              1 ns outside in func
flat-timing-2      shift hold -2.51 ns, TAP to core synchronizer              the muxes take tck ahead of the TAP's
                                                                              delay chain
flat-timing-3      func slow -0.59 ns on core_rst_n to partition 2's          core_rst_n bound 8.0 ns; hold repaired
                   synchronizer; shift hold -0.18 ns at the crossings         in shift after the tree and the route
top-route-4        sign-off: 29 checks pass, DRC stopped at its time-out      listed in signoff/pending
flat-timing-4      none                                                       
flat-timing-5      none; func slow setup 0.023 ns once each corner reads its  each corner reads its own extraction
                   own extraction (below)                                     (``make corner-spef``)
=================  =========================================================  ==========================================

Clock trees
-----------

Built from the clock ports, the tree of ``tck`` took in everything behind
both clock muxes, and the core tree was delayed to meet it::

   CTS-0901  Latency 1249.1 - 3992.6 ps, skew 2743.6 ps   (core_clk)
   CTS-0901  Latency 235.5 - 4009.5 ps, skew 3774.1 ps    (tck)

Each tree now starts at its own net (``-clk_nets``). With only the slow corner
loaded, the builder still clocked the top's registers at 3.9 ns against the
partitions' registers at 2.7 ns (pin at 1.2 ns and 1.48 ns inside), which
flat timing showed as a 0.55 ns miss. Loading the fast corner with the
partition's fast view, as the partition's own flow does, cured that: the top's
registers and the partitions' now arrive together at 2.7 ns.

In scan shift ``tck`` clocks the core, fabric and TAP trees at once, and the
first sign-off found the TAP's registers 3.3 ns ahead of the core's. The flow
now adds a chain of buffers at the root of the fabric tree (20 cells) and of
the TAP's tree (19 cells) until their registers' mean arrival meets the core
registers', and the clock muxes take ``tck`` from its port, ahead of the TAP's
chain. Each partition's clock pin gets a chain too where its registers would
arrive early (one buffer each on the final top).

Whole sign-off of the top
-------------------------

Run top-route-4 is the top as it stands, routed on the final partition views
and judged with the partition's passing run beside it. Lines of its report::

   PASS  crossings    14 of 14 items passed
   PASS  slack        45 of 45 items passed
         setup/func/slow_1p08V_125C   1.5943 ns, u_frame_sequencer.frame_q[2] to frame_count[47]
         hold/shift/fast_1p32V_m40C   0.089327 ns, lane2_data[31] to its elastic buffer's input register
   PASS  clocks       16 of 16 items passed
         slew/func/typ_1p20V_25C      76.422 ps (at most 150)
         port_skew/shift/slow/tck     0.45531 ns (at most 1.2), TAP registers at 2.67, mean 3.126
   PASS  electrical   19 of 19 items passed
   PASS  power        each lane_partition counts with the 50.5 mW of its own run; 208 mW in all
   PASS  ir           drop 0.68 % on VDD and on VSS (at most 0.96), fed at the 6 taps of each rail
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed (March B, planted faults and TAP on the final netlist)
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       lane_partition signed off on the same GDS and RTL

The run ended with::

   ERROR drc          2 of 3 items passed, 11192 s
         error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
         note: decks.extra_rules = false holds only over 10,000 cells, and this design has 5,480: the extra rules were run
   SIGNOFF FAIL meltwater (not signed off): 29 passed; failed: drc

The top has fewer than 10,000 cells of its own, so sign-off runs the kit's
extra rules there, and one of their six flat runs (the latch-up rules LU.c
and LU.c1, on one core over the whole die) was still running at the
time-out. The configuration set no ``patience``, so the 180 minutes were the
command's own time-out for a die of this size at patience 1; the
"patience = 3" in the message is its advice, not the setting of this run
(runs/top_latchup.rst measures the flat run on its own). The main deck (front end, back end and wells, in
tiles) and the other five flat runs finished with no marker (``Number of DRC
errors for maximum rule set: 0``). The miss stands in ``signoff/pending``.

.. image:: meltwater_route.png
   :width: 450

Flat timing
-----------

``scripts/flat_timing.tcl`` reads both levels' final netlists and
parasitics, one corner's Liberty a session, the top's constraints of the mode,
and times every register of both levels through both trees. Up to run
flat-timing-4 every corner read the flow's nominal extraction. Since run
flat-timing-5 each corner reads its own file from ``make corner-spef``,
derived as sign-off derives its corners (Integration notes, section
Hand-off views).

Run flat-timing-5 timed the same layouts as flat-timing-4, the ones that
sign-off extracted for top-route-4. The partition's final layout was rebuilt
while the run was made, so it read a saved copy of the earlier one. Worst
paths, in ns:

============  ==============  ==============  ===================================================================
Mode, corner  Setup 4 / 5     Hold 4 / 5      Worst path of flat-timing-5
============  ==============  ==============  ===================================================================
func slow     0.322 / 0.023   0.305 / 0.310   setup: u_parser.start[28] to the table gate's enable (in u_partition0)
func typ      2.802 / 2.759   0.157 / 0.149   hold: lane2_data[31] to its elastic buffer's input register
func fast     3.189 / 3.166   0.078 / 0.076   hold: lane2_data[31] to its elastic buffer's input register
shift slow    2.949 / 3.129   0.230 / 0.255
shift typ     3.222 / 3.323   0.157 / 0.121
shift fast    3.395 / 3.479   0.083 / 0.065   hold: u_ahb_slave.request_data[29] to u_register_file.config_frames[13]
============  ==============  ==============  ===================================================================

Paths across a partition's boundary have at least 3.68 ns of setup and
0.29 ns of hold slack in every mode and corner. Lines of the run, and of
``make flat-timing-faults`` on the same layouts, where partition 2 takes
``core_clk`` straight from the port::

   PASS func_slow: setup 0.023 ns, hold 0.310 ns, across the boundary setup 3.682 ns, hold 1.029 ns
   PASS shift_fast: setup 3.479 ns, hold 0.065 ns, across the boundary setup 12.210 ns, hold 0.286 ns
   FAIL func_slow: setup 0.023 ns, hold -0.470 ns, across the boundary setup 3.682 ns, hold -0.470 ns

The setup margin of func slow shrank from 0.322 to 0.023 ns. The nominal file
took 2 ohms a via cut from the platform's ``setRC.tcl``, a tenth of the kit's
technology LEF, so its nets had 25% (partition) and 38% (top) of the
resistance that sign-off extracts. A session of func slow on the typical file
(the kit's cut resistance, nominal capacitance) gave 0.296 ns, so the via
resistance costs 0.026 ns and the slow corner's added capacitance the rest. In
shift slow the worst setup path ends at ``tdo``, whose output delay counts
from the registers' mean clock arrival. That arrival grew by 0.28 ns and the
path by 0.10 ns, so setup grew.

The corner files agree with sign-off's own extraction of the same layouts
(``make spef-compare``):

==============  ===================  ========================  ==========================
Level           Total capacitance    Resistance (same nets)    Nets of 20 fF and more
==============  ===================  ========================  ==========================
lane_partition  +2.27 %              -0.61 %                   half within 1.5 %
meltwater       +0.64 %              -0.41 %                   half within 0.7 %
==============  ===================  ========================  ==========================

The router keeps couplings that sign-off's extraction grounds, so the split
between ground and coupling capacitance differs while the totals agree.

Unchecked
---------

Flat timing applies no crosstalk. The partition's timing views that the top
was built on were written from the nominal extraction.
