Release 1.5: the AHB slave's record at power-up
===============================================

Release 1.5 mends a fault of the top's RTL seen at the block's ports after
release 1.4 (Design review, row P3). The AHB-Lite slave records in
``data_phase`` whether the data phase in progress is a NONSEQ or SEQ
transfer to it, and gives the two-cycle ERROR at the end of a fabric reset
only when it is set. The register has no reset, so that a fabric reset alone
keeps the record of a held transfer, and it was written only at edges with
``ahb_hready`` high. With ``ahb_hready`` following this slave's
``ahb_hreadyout`` (low) through the whole power-up reset, it kept its
power-up value: the release gave an IDLE the two-cycle ERROR at random, and
a four-state simulation left ``ahb_hreadyout`` and ``ahb_hresp`` unknown
after the reset.

Cause and mend
--------------

The only reset that tells the power-up from a fabric reset alone is the core
reset, which the fabric side already takes through a bit synchronizer
(``core_running``). The record is now cleared at each ``fabric_clk`` edge at
which the slave is in reset (state RECOVER), the synchronized core reset is
low, and ``ahb_hready`` is low at that edge and at the two before. Two flops
(``ready_history``) keep ``ahb_hready`` of the last two edges. A fabric reset
alone is unchanged. A transfer sampled at the last edge before
``fabric_rst_n`` rises, or later, still gets its ERROR, because the release
is decided at the third edge after ``fabric_rst_n`` rises and the history
stops the clearing for the two edges after a sample.

Nothing in the block tells a real transfer held through such a reset from
the record's power-up value. A transfer sampled earlier in a fabric reset
that overlaps a core reset is therefore forgotten, and its data phase ends
with OKAY and no effect. The Interface (Resets) states the rule, and the
integration notes list it under Known limitations. Clearing the record with
``fabric_rst_n`` would have given a transfer held through a fabric reset
alone OKAY in place of its ERROR, and clearing it at every edge of an
overlapping reset would have dropped a transfer sampled at the first two
edges after the release.

Testbench
---------

The ``resets`` run of the top-level testbench now lowers all three resets
together, with the master idling on this slave and ``ahb_hready`` following
``ahb_hreadyout``, once with no transfer under way (fabric resets of 25 and
3 cycles) and three times with a STATUS read or an IRQ_ENABLE write in its
data phase. The wait states must end in OKAY by the fourth edge, and the
forgotten write must leave no trace. With ``core_rst_n`` low throughout, an
IRQ_ENABLE write sampled three edges and one edge before the last edge of
the fabric reset is forgotten, and one at the last edge or at the first or
second edge after the release keeps the two-cycle ERROR. No existing check
was changed. On release 1.4's RTL, in the simulator that sign-off runs, the
run failed with eight errors, among them:

.. code-block:: text

   8866.1 ns ERROR resets: read of 00c in its data phase when core_rst_n, fabric_rst_n and trst_n
     fell together, with HREADY from this slave through a fabric reset of 25 cycles, answered ERROR
   8866.1 ns ERROR resets: IDLE with HSEL high through a power-up reset of 25 fabric cycles (read of
     00c in its data phase, core_rst_n low for 8 core cycles): HREADYOUT 0000111111 and HRESP
     0001100000 on edges 1 to 10 after fabric_rst_n rose
   11168.9 ns ERROR resets: write of 014 3 edges before the last edge of the fabric reset, with
     core_rst_n low through the fabric reset, answered ERROR

The two cases with no transfer under way pass on release 1.4's RTL, whose
record starts at 0 in that simulator; sign-off's gate-level runs from random
starts and from all ones were not run on release 1.4's netlists with the new
bench. ``make reset-x`` now
also runs the top's four-state reset with ``ahb_hsel`` high, ``ahb_htrans``
IDLE and ``ahb_hready`` following ``ahb_hreadyout`` (``reset_x_idle_tb``,
which takes the locked ``reset_x_tb`` whole and forces those inputs). On
release 1.4's final netlists it failed:

.. code-block:: text

   FAIL ahb_hreadyout is x at 242.40 ns, after fabric_rst_n rose, and x or z in 26 of its 39 samples
   FAIL ahb_hresp is x at 242.40 ns, after fabric_rst_n rose, and x or z in 26 of its 39 samples
   reset: 9 passed, 2 failed

The new bad input ``top_ahb_record_kept`` makes the record keep its start
value in the release netlist, and fails the new run alone.

Layout
------

The mend adds the two ``ready_history`` flops and a few gates to the top's
fabric domain, and puts both flops on the fabric scan chain (109 to 111
flops). As for release 1.4, the top was laid out again from synthesis on the
same floorplan, pins, grid and stages (``flow/meltwater/``, unchanged since
release 1.4) rather than mended by an ECO on release 1.4's database, which
would have had to stitch the chain and balance the new clock loads by hand.
The partition is release 1.1's (final DEF sha256 ``098e9133``), whose views
the top reads. Synthesis gave 5,334 cells of the top's own (5,367 in release
1.4), and placement 8,349 with the tree and repairs. The final DEF is
``e5390e9a``, the same at 4 threads in a second checkout.

.. list-table:: Quick sign-off of each layout (placement, parasitics, slack, electrical; runs ``release-1.4-e`` and ``release-1.5-a``)
   :header-rows: 1

   * - Layout
     - Setup, func slow
     - Setup, shift slow
     - Hold, func fast
     - Hold, shift fast
   * - release 1.4 (final DEF ``524049d5``)
     - +0.669 ns
     - +0.275 ns
     - +0.111 ns
     - +0.101 ns
   * - release 1.5 (final DEF ``e5390e9a``)
     - +0.576 ns
     - +0.535 ns
     - +0.112 ns
     - +0.091 ns

The worst setup paths are ``readout_ready``'s boundary-scan capture (func) and
the TAP's EXTEST path to ``readout_data[6]`` (shift). The worst hold path at
the fast corner in both modes is ``ahb_hwdata[17]`` into its boundary-scan
cell, at +0.0909 ns in scan shift, 0.9 ps over the goal of +0.09 ns. The
routed hold repairs aim at 0.115 ns, so sign-off read this path 0.024 ns under
the aim. The margin is thin, and the integration notes list it under Known
limitations; the path was not repaired further, since it meets the goal. The
top's clock slew is 74.6 ps, its power over the peak window 209.08 mW with the
partitions, and its static drop at 1.0 x peak 0.939% on VDD (0.931% in release
1.4) and 0.672% on VSS, against the top's share of 0.96%.

Release run
-----------

Run ``release-1.5`` of the runs table: ``make -j3 signoff
SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4`` from a clean checkout of
commit ``413cfba``, on 2026-12-23 from 06:04 UTC to 08:54 UTC (169
minutes), ending with ``signoff: 16 passed, 0 failed``. Both whole sign-offs
passed with the release bars. The lines below are the check lines of each
whole sign-off's part of the log with their notes, as ``grep -E
'^(PASS|FAIL|N/A|SIGNOFF| +note)'`` takes them, with the checkout's build
folder written as ``build/``. The figures line is left out. A first run of
the same build (``release-1.5-try-1``) was cut off by a restart of the
machine after the top's LVS had passed, and counts for nothing.

The sign-off figures are those of the quick sign-off above. The project's
checks of the same run on the final netlists and layouts:

.. code-block:: text

   PASS func_slow: setup 0.256 ns, hold 0.339 ns, across the boundary setup 3.055 ns, hold 0.903 ns
   PASS func_fast: setup 2.597 ns, hold 0.112 ns, across the boundary setup 6.250 ns, hold 0.280 ns
   PASS shift_slow: setup 0.461 ns, hold 0.262 ns, across the boundary setup 6.626 ns, hold 0.888 ns
   PASS shift_fast: setup 2.242 ns, hold 0.107 ns, across the boundary setup 12.525 ns, hold 0.280 ns
   PASS meltwater current density: worst 39.9% of the DC limit, under 70% (VSS Metal1 cell pins, 0.1037 mA
     over 0.26 um of sg13g2_a22oi_1 pin at (61.550 169.660)-(61.740 170.100))
   workload   meltwater           209.08     201.93      11217
   bist       meltwater            81.87      74.87      59498
   PASS chain 16: scan_out[16] gives back all 787 bits after 723 shifts, as traced
   PASS chain 17: scan_out[17] gives back all 1399 bits after 111 shifts, as traced
   scan shift: 18 passed, 0 failed
   reset-x: reset_x_idle
   master idle on the slave: ahb_hsel high, ahb_htrans IDLE, ahb_hready from ahb_hreadyout
   reset: 577 samples, 0 with x or z
   reset: 11 passed, 0 failed
   top_ahb_record_kept: reset_x_idle: FAIL ahb_hreadyout is x at 242.40 ns, after fabric_rst_n rose,
     and x or z in 26 of its 39 samples
   handoff-sdc-check: 69 passed, 0 failed

The top's first four-state reset run also gave 11 of 11, and the bad input
``top_ahb_record_kept`` failed the second run as it must. The top's worst
current density rose from 32.0% in release 1.4 to 39.9%, on one cell's
Metal1 pin in the strip, under the 70% allowed. The stricter antenna deck
that counts only diodes gave no marker on the run's top GDS (run record
"Stricter antenna deck on the top", run ``strict-antenna-top-7``).

Partition, ``signoff run signoff/lane_partition_library_update.toml --release
-j 8`` (final DEF sha256 ``098e9133``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
           note: the design has 14907 of the 32000 cells planned
   PASS  structure    6 of 6 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  crossings    6 of 6 items passed, 53 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    3 of 3 items passed, 59 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 90 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 103 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  corners      12 of 12 items passed, 106 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  frozen       8 of 8 items passed, 165 s
           note: placement: frozen.except allows 54 changes
   PASS  clocks       10 of 10 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 276 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          20 of 20 items passed, 278 s
   PASS  routing      6 of 6 items passed, 406 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       7 of 7 items passed, 407 s
   PASS  lvs          10 of 10 items passed, 539 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 637 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  coverage     3 of 3 items passed, 2012 s
   PASS  rtl          7 of 7 items passed, 2026 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 3 of 7812 compare points rest on 20000 random cycles (u_prefix_sum.base[12], u_prefix_sum.slot_address[3].value[12], u_prefix_sum.slot_address[3].value[13])
   PASS  power        3 of 3 items passed, 2079 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25312 to 36529 ns of the run's 73768.7
   PASS  gatesim      24 of 24 items passed, 2123 s
   PASS  ir           2 of 2 items passed, 2138 s
           note: static, with ideal supplies: VDD over its 17 pin shapes on TopMetal1; VSS over its 17 pin shapes on TopMetal1
   PASS  bench        15 of 15 items passed, 2171 s
           note: tested through a level above, as meltwater_tb.dut.u_partition0, meltwater_tb.dut.u_partition1, meltwater_tb.dut.u_partition2, meltwater_tb.dut.u_partition3
   PASS  mutants      2 of 2 items passed, 2246 s
           note: survivor 0 (all): rtl/prefix_sum.sv:69: u_prefix_sum.frame_first stuck at 0 as the condition of 'frame_first ? '0 : base', in the logic of u_prefix_sum.origin
           note: survivor 15 (all): rtl/codeword_parser.sv:156: u_parser.place[153] stuck at 0 in 'place[i][p] && move[d][p]', in the logic of u_parser.place
           note: survivor 22 (all): rtl/codeword_parser.sv:198: '!table_next' stuck at 1, in the logic of u_parser.refresh
           note: survivor 25 (all): rtl/lane_partition.sv:128: 'operation != OP_NONE && operation_end' stuck at 1 as the condition of 'end else if (operation != OP_NONE && operation_end) begin', in the logic of status_busy
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS lane_partition_library_update: 31 passed; not applicable: rebuilt, levels, faults

Top, ``signoff run signoff/meltwater_release_1_5.toml --release -j 8`` (final
DEF sha256 ``e5390e9a``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
           note: cells inside lane_partition are not counted
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  equiv        6 of 6 items passed, 15 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  crossings    16 of 16 items passed, 32 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[16] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[17] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/lane*_data, other/u_boundary_scan.*, other/core_rst_n#2, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        45 of 45 items passed, 125 s
           note: timed by the project's Liberty views as given, not flat: lane_partition
   PASS  corners      12 of 12 items passed, 130 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  rtl          6 of 6 items passed, 150 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  clocks       16 of 16 items passed, 179 s
   PASS  constrained  19 of 19 items passed, 179 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n, trst_n
   PASS  macros       7 of 7 items passed, 179 s
           note: RM_IHPSG13_2P_512x32_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  exceptions   3 of 3 items passed, 180 s
   PASS  sdc          22 of 22 items passed, 181 s
   PASS  routing      6 of 6 items passed, 272 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 1436 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_library_update/report.json)
   PASS  coverage     3 of 3 items passed, 1893 s
   PASS  power        5 of 5 items passed, 1920 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25312 to 36529 ns of the run's 73768.7
           note: each lane_partition counts with the 50.48 mW of its own run
   PASS  bench        17 of 17 items passed, 1929 s
   PASS  ir           2 of 2 items passed, 2080 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2081 s
   PASS  mutants      2 of 2 items passed, 2385 s
           note: survivor 7 (all): rtl/clock_gate.sv:8: u_partition0.u_router.bank_queue[0].entry[0].u_write_gate.scan_enable inverted at pin SCE of u_partition3.u_bank0.u_read_gate.u_cell
           note: survivor 97 (control): rtl/readout_merge.sv:111: u_readout_merge.grant_count[6] stuck at 0 in 'grant_count - 10'd1', in the logic of u_readout_merge.grant_count (Yosys's $sub, pin A, bit 6 of 10)
           note: survivor 99 (control): rtl/mbist_controller.sv:97: u_partition2.u_readout_engine.u_mbist.address[1] stuck at 1 in 'if (!element_end) begin', in the logic of u_partition2.u_readout_engine.u_mbist.address (Yosys's $mux, pin A, bit 1 of 9)
           note: survivor 100 (control): rtl/reset_sync.sv:11: u_partition0.u_reset_sync.second_stage is never reset
           note: survivor 108 (control): rtl/codeword_parser.sv:219: u_partition3.u_parser.group_valid is never reset
   PASS  drc          3 of 3 items passed, 2394 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_library_update/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS meltwater_release_1_5: 31 passed; not applicable: frozen, rebuilt, faults
