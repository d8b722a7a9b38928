Release run of the 125 MHz grade
================================

Run ``release-1.2`` of the runs table: ``make -j3 grade-signoff
SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4`` from a clean checkout of commit
``75bf5c3``, on 2026-12-21 from 22:19 to 23:35 UTC. It ended with ``signoff:
18 passed, 0 failed``. The figures are in Meltwater-SFE releases, section Release 1.2.
The lines below are the check lines of the run's log with their notes, as
``grep -E '^(PASS|FAIL|N/A|SIGNOFF| +note)'`` takes them from each whole
sign-off's part of the log, with the checkout's build folder written as
``build/``. The figures line is left out.

Partition, ``signoff run signoff/lane_partition_125mhz.toml --release -j 8``
(final DEF sha256 ``cf41d3db``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
           note: the design has 14987 of the 32000 cells planned
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    6 of 6 items passed, 11 s
   PASS  antenna      1 of 1 items passed, 20 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  crossings    6 of 6 items passed, 34 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 34 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  corners      12 of 12 items passed, 66 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 66 s
   PASS  electrical   19 of 19 items passed, 66 s
   PASS  macros       7 of 7 items passed, 80 s
   PASS  constrained  19 of 19 items passed, 115 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       10 of 10 items passed, 115 s
   PASS  exceptions   3 of 3 items passed, 115 s
   PASS  sdc          20 of 20 items passed, 116 s
   PASS  lvs          10 of 10 items passed, 372 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 504 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 512 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        15 of 15 items passed, 656 s
           note: tested through a level above, as meltwater_tb.dut.u_partition0, meltwater_tb.dut.u_partition1, meltwater_tb.dut.u_partition2, meltwater_tb.dut.u_partition3
   PASS  coverage     3 of 3 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 673 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 10 of 7812 compare points rest on 20000 random cycles (u_prefix_sum.base[10], u_prefix_sum.base[11], u_prefix_sum.base[12] and 7 more)
   PASS  power        3 of 3 items passed, 686 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 24628 to 35172 ns of the run's 70284.2
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  ir           2 of 2 items passed, 708 s
           note: static, with ideal supplies: VDD over its 17 pin shapes on TopMetal1; VSS over its 17 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed, 781 s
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

   PASS  drc          3 of 3 items passed, 496 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   partition drc with the extra rules: pass, ran 862 KLayout rules

Top, ``signoff run signoff/meltwater_125mhz.toml --release -j 8`` (final DEF
sha256 ``d27da7d0``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 1 s
           note: cells inside lane_partition are not counted
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 6 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  placement    3 of 3 items passed, 14 s
   PASS  crossings    16 of 16 items passed, 15 s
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
   PASS  antenna      1 of 1 items passed, 30 s
   PASS  parasitics   3 of 3 items passed, 55 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  electrical   19 of 19 items passed, 56 s
   PASS  slack        45 of 45 items passed, 57 s
           note: timed by the project's Liberty views as given, not flat: lane_partition
   PASS  corners      12 of 12 items passed, 57 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  rtl          6 of 6 items passed, 58 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  constrained  19 of 19 items passed, 76 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n, trst_n
   PASS  clocks       16 of 16 items passed, 76 s
   PASS  exceptions   3 of 3 items passed, 77 s
   PASS  sdc          22 of 22 items passed, 77 s
   PASS  macros       7 of 7 items passed, 84 s
           note: RM_IHPSG13_2P_512x32_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  routing      6 of 6 items passed, 272 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        17 of 17 items passed, 539 s
   PASS  drc          3 of 3 items passed, 608 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_125mhz/report.json)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  power        5 of 5 items passed, 674 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 24628 to 35172 ns of the run's 70284.2
           note: each lane_partition counts with the 54.74 mW of its own run
   PASS  coverage     3 of 3 items passed, 674 s
   PASS  gatesim      24 of 24 items passed, 676 s
   PASS  ir           2 of 2 items passed, 696 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  lvs          10 of 10 items passed, 737 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_125mhz/report.json)
   PASS  mutants      2 of 2 items passed, 959 s
           note: survivor 8 (all): build/grade_125mhz/rtl/clock_gate.sv:8: u_partition0.u_router.bank_queue[0].entry[0].u_write_gate.scan_enable inverted at pin SCE of u_partition3.u_bank0.u_read_gate.u_cell
           note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 97 (control): build/grade_125mhz/rtl/mbist_controller.sv:97: u_partition2.u_readout_engine.u_mbist.address[1] stuck at 1 in 'if (!element_end) begin', in the logic of u_partition2.u_readout_engine.u_mbist.address (Yosys's $mux, pin A, bit 1 of 9)
           note: survivor 98 (control): build/grade_125mhz/rtl/reset_sync.sv:11: u_partition0.u_reset_sync.second_stage is never reset
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS meltwater_125mhz: 31 passed; not applicable: frozen, rebuilt, faults

Under ``--release`` the top's DRC ran the kit's 590 main rules. All 862 ran on
the same GDS in a run of their own, ``signoff run
signoff/meltwater_125mhz.toml --only drc -j 4`` from the release run's
checkout, from 22:24 UTC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7682 s
           note: density was not checked

and its report's deck item reads "ran 862 KLayout rules".

Neither level's DRC checks layer density. The layout picture of each level
is ``runs/grade_125mhz_partition.png`` and ``runs/grade_125mhz_top.png``; the
layout is the same as in the runs of those records (the final DEF sha256
above).

In a second clean checkout of ``75bf5c3``, ``make signoff-build THREADS=4``
rebuilt release 1.1 to its final DEF sha256 ``098e9133`` (partition) and
``c9c8f12e`` (top), from 22:19 UTC.
