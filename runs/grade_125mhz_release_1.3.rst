Release run of the recovered 125 MHz grade
==========================================

Run ``release-1.3`` of the runs table: ``make -j3 grade-signoff
SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4`` from a clean checkout of commit
``cf9fd29``, on 2026-12-22 from 04:26 to 06:19 UTC (113 minutes). It ended
with ``signoff: 20 passed, 0 failed``. The figures are in Meltwater-SFE
releases, section Release 1.3. The lines below are the check lines of the
run's log with their notes, as ``grep -E '^(PASS|FAIL|N/A|SIGNOFF| +note)'``
takes them from each whole sign-off's part of the log, with the checkout's
build folder written as ``build/``. The figures line is left out.

Partition, ``signoff run signoff/lane_partition_125mhz.toml --release -j 8``
(final DEF sha256 ``cf41d3db``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
           note: the design has 14987 of the 32000 cells planned
   PASS  structure    6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 25 s
   PASS  crossings    6 of 6 items passed, 31 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 46 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  corners      12 of 12 items passed, 57 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  electrical   19 of 19 items passed, 58 s
   PASS  slack        39 of 39 items passed, 58 s
   PASS  macros       7 of 7 items passed, 129 s
   PASS  constrained  19 of 19 items passed, 404 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       10 of 10 items passed, 404 s
   PASS  exceptions   3 of 3 items passed, 404 s
   PASS  sdc          20 of 20 items passed, 405 s
   PASS  lvs          10 of 10 items passed, 574 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  coverage     3 of 3 items passed, 745 s
   PASS  routing      6 of 6 items passed, 799 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 858 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  bench        15 of 15 items passed, 861 s
           note: tested through a level above, as meltwater_tb.dut.u_partition0, meltwater_tb.dut.u_partition1, meltwater_tb.dut.u_partition2, meltwater_tb.dut.u_partition3
   PASS  rtl          7 of 7 items passed, 869 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 10 of 7812 compare points rest on 20000 random cycles (u_prefix_sum.base[10], u_prefix_sum.base[11], u_prefix_sum.base[12] and 7 more)
   PASS  power        3 of 3 items passed, 875 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 24628 to 35172 ns of the run's 70284.2
   PASS  gatesim      24 of 24 items passed, 895 s
   PASS  ir           2 of 2 items passed, 907 s
           note: static, with ideal supplies: VDD over its 17 pin shapes on TopMetal1; VSS over its 17 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed, 994 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 16 (all): build/grade_125mhz/rtl/codeword_parser.sv:172: u_parser.place[153] stuck at 0 in 'place[i][p] && move[d][p]', in the logic of u_parser.place
           note: survivor 22 (all): build/grade_125mhz/rtl/codeword_parser.sv:214: '!table_next' stuck at 1, in the logic of u_parser.refresh
           note: survivor 25 (all): build/grade_125mhz/rtl/lane_partition.sv:128: 'operation != OP_NONE && operation_end' stuck at 1 as the condition of 'end else if (operation != OP_NONE && operation_end) begin', in the logic of status_busy
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS lane_partition_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's DRC with the kit's extra rules, in the same run (``make
signoff-partition-drc``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 636 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   partition drc with the extra rules: pass, ran 862 KLayout rules; markers in build/signoff/lane_partition_125mhz.drc/drc

Top, ``signoff run signoff/meltwater_125mhz.toml --release -j 8`` (final DEF
sha256 ``2ae943ed``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 1 s
           note: cells inside lane_partition are not counted
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 8 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  crossings    16 of 16 items passed, 20 s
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
   PASS  placement    3 of 3 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  slack        45 of 45 items passed, 75 s
           note: timed by the project's Liberty views as given, not flat: lane_partition
   PASS  electrical   19 of 19 items passed, 75 s
   PASS  corners      12 of 12 items passed, 76 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 79 s
   PASS  rtl          6 of 6 items passed, 97 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  macros       7 of 7 items passed, 97 s
           note: RM_IHPSG13_2P_512x32_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  clocks       16 of 16 items passed, 98 s
   PASS  constrained  19 of 19 items passed, 98 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n, trst_n
   PASS  exceptions   3 of 3 items passed, 99 s
   PASS  sdc          22 of 22 items passed, 100 s
   PASS  routing      6 of 6 items passed, 187 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 923 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_125mhz/report.json)
   PASS  coverage     3 of 3 items passed, 942 s
   PASS  bench        17 of 17 items passed, 1060 s
   PASS  power        5 of 5 items passed, 1161 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 24628 to 35172 ns of the run's 70284.2
           note: each lane_partition counts with the 54.74 mW of its own run
   PASS  ir           2 of 2 items passed, 1277 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1802 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_125mhz/report.json)
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1847 s
           note: survivor 8 (all): build/grade_125mhz/rtl/clock_gate.sv:8: u_partition0.u_router.bank_queue[0].entry[0].u_write_gate.scan_enable inverted at pin SCE of u_partition3.u_bank0.u_read_gate.u_cell
           note: survivor 97 (control): build/grade_125mhz/rtl/mbist_controller.sv:97: u_partition2.u_readout_engine.u_mbist.address[1] stuck at 1 in 'if (!element_end) begin', in the logic of u_partition2.u_readout_engine.u_mbist.address (Yosys's $mux, pin A, bit 1 of 9)
           note: survivor 98 (control): build/grade_125mhz/rtl/reset_sync.sv:11: u_partition0.u_reset_sync.second_stage is never reset
           note: survivor 105 (control): build/grade_125mhz/rtl/codeword_parser.sv:235: u_partition3.u_parser.group_valid is never reset
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS meltwater_125mhz: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks in the same run, their passing lines only: the SRAM
clock lead, flat timing, current density, the power window, the scan shift
and reset simulations of both final netlists, the top's supply trace and the
census of its repair cells. Each check's bad inputs failed as they should,
and their lines are left out here.

.. code-block:: text

   corner slow, lead bounds 0.6 0.8: PASS
   corner typ, lead bounds positive: PASS
   corner fast, lead bounds positive: PASS
   PASS func_slow: setup 0.218 ns, hold 0.271 ns, across the boundary setup 3.794 ns, hold 0.702 ns
   PASS func_typ: setup 1.692 ns, hold 0.192 ns, across the boundary setup 5.340 ns, hold 0.423 ns
   PASS func_fast: setup 2.522 ns, hold 0.111 ns, across the boundary setup 6.170 ns, hold 0.283 ns
   PASS shift_slow: setup 0.347 ns, hold 0.274 ns, across the boundary setup 8.325 ns, hold 0.702 ns
   PASS shift_typ: setup 1.543 ns, hold 0.192 ns, across the boundary setup 11.415 ns, hold 0.423 ns
   PASS shift_fast: setup 2.223 ns, hold 0.083 ns, across the boundary setup 13.146 ns, hold 0.283 ns
   PASS lane_partition current density: worst 24.3% of the DC limit, under 70% (VDD Metal1 cell pins, 0.0633 mA over 0.26 um of sg13g2_a22oi_1 pin at (49.520 132.930)-(49.740 132.300))
   PASS meltwater current density: worst 41.5% of the DC limit, under 70% (VSS Metal1, 0.1825 mA over 0.44 um of followpin at (20.090 170.100)-(20.350 170.100))
   PASS sign-off's power window is test=workload, the heavier is test=workload at the top and test=workload in a partition
   scan shift: 4 passed, 0 failed
   scan shift: 18 passed, 0 failed
   reset: 9 passed, 0 failed
   reset: 11 passed, 0 failed
   PASS VDD trace: path sum 6.646 mV against 6.616 mV in the voltage file, +0.4% (tolerance 5%)
   PASS VSS trace: path sum 7.223 mV against 7.201 mV in the voltage file, +0.3% (tolerance 5%)
   PASS repair cells: 2274, at most 3400
   signoff: 20 passed, 0 failed

The top's DRC in the release run took each partition as a black box that had
passed its own run, so the top's own cells stayed under 10,000 and all 862
rules ran there. They ran again on the same GDS in a run of their own,
``signoff run signoff/meltwater_125mhz.toml --only drc -j 4`` from the release
run's checkout, from 04:54 UTC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1432 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_125mhz/report.json)
           note: density was not checked

Neither level's DRC checks layer density.
