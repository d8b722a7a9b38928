Release 1.4: the top laid out again with the readout and fabric-reset mends
===========================================================================

Release 1.4 mends two faults of the top's RTL that were seen at the block's
ports (Design review, rows P1 and P2): a readout with ``readout_ready`` held
high left two idle cycles at each switch of partition, so beat 4,095 left
4,101 cycles after beat 0, and an IDLE on this slave held through a fabric
reset got the two-cycle ERROR. Both mends are in ``readout_merge`` and
``ahb_slave``, and the partition is not touched. The top was laid out again
from synthesis rather than mended by an ECO on release 1.1's database,
because the mends add 18 registers on the scan chains and a new clock-tree
load, which an ECO on the routed top would have to stitch and balance by
hand. The partition is release 1.1's (final DEF sha256 ``098e9133``), whose
views the top reads.

Testbench
---------

The two new checks of the top-level testbench failed on the RTL before the
mends, in the four-state simulator and in the one that sign-off runs:

.. code-block:: text

   traffic readout 0 with readout_ready held high: beat 4,095 transferred 4101 core cycles after beat 0,
     not 4,095, with idle cycles 2 after beat 1023, 2 after beat 2047, 2 after beat 3071
   HTRANS 00 with HSEL high through a fabric reset of 3 cycles: HREADYOUT 0000111111 and HRESP
     0001100000 on edges 1 to 10 after the release

The first form of the slave's new register took ``ahb_hsel & ahb_htrans[1]``
at every edge with ``ahb_hready`` high. It passed in the four-state simulator
but failed 21 checks of the ``resets`` run in sign-off's simulator, which
let the register see the bench's new inputs at the edge where the bench
drives them. Taking the registered address phase's own term (``phase``),
which the address registers already use, passed every run there. The
``resets`` run's check of a release with no transfer held expected the old
ERROR and now expects OKAY, as the mended rule says.

.. list-table:: Bench figures, ``resets`` and ``workload`` runs at 8.51 ns
   :header-rows: 1

   * - Figure
     - Before the mends
     - After
   * - beat 4,095 after beat 0
     - 4,101 cycles
     - 4,095 cycles
   * - start latency (core edges from the first edge after the CONTROL
       write's data phase to beat 0)
     - 4 to 5
     - 4 to 5
   * - ``readout_cycles``, start latency included
     - 4,106 to 4,107
     - 4,100 to 4,101
   * - IDLE through a fabric reset of 3, 5 or 8 cycles
     - two-cycle ERROR
     - OKAY from the fourth edge after the release

Layout
------

Release 1.0's top stages, run on the mended RTL and release 1.1's partition
views, met the limits in every check but slack. Sign-off read scan shift
0.107 ns short of hold at the fast corner (ten endpoints, the worst
``u_jtag_tap.bist_request`` into the sequencer's TAP request synchronizer),
and ``readout_ready``'s boundary-scan capture at +0.135 ns against the goal
of +0.25 ns, behind two delay cells that hold repair had put on the port's
trunk. Those stages repair hold with both corners in one session. The
stages that the 125 MHz grade's recovery proved (one corner a session, the
boundary-scan port paths kept out of hold repair, no crosstalk cures) now
serve both grades from ``flow/meltwater/``.

Two further causes were found on the way, each on the sign-off report of the
rebuilt top:

* The slow routed repair aimed 0.15 ns over zero, the grade's value.
  ``readout_ready``'s capture came out at +0.197 ns, its ``sg13g2_a22oi_1``
  driving 70 fF with a 0.94 ns slew. The aim is now each grade's setup goal
  plus 0.05 ns, from ``repair_aims.tcl`` of the build (0.30 ns here, 0.15 ns
  for the grade as before).
* The fast routed scan-shift repair put a delay cell on ``ahb_hrdata[18]``'s
  port buffer, after the output mux, which drove 117 fF in 0.71 ns and left
  the TAP's EXTEST path to that port +0.218 ns in scan shift. Both of its
  rounds now use buffers.

.. list-table:: Quick sign-off of each layout (placement, parasitics, slack, electrical)
   :header-rows: 1

   * - Layout
     - Setup, func slow
     - Setup, shift slow
     - Hold, worst
   * - release 1.0's stages
     - +0.135 ns
     - +0.661 ns
     - -0.107 ns (shift, fast)
   * - shared stages, aim 0.15 ns
     - +0.197 ns
     - +0.218 ns
     - +0.101 ns
   * - aim 0.30 ns, delay cells in the shift repair
     - +0.669 ns
     - +0.218 ns
     - +0.101 ns
   * - aim 0.30 ns, buffers only (release 1.4, final DEF ``524049d5``)
     - +0.669 ns
     - +0.275 ns
     - +0.101 ns

The same layout came out at 4 and 8 threads. The second row's first
build, on the slave's first form, read +0.783 ns for the capture, so that
path moves by about 0.5 ns between layouts of nearly the same netlist.

Release run
-----------

Run ``release-1.4`` of the runs table: ``make -j3 signoff
SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4`` from a clean checkout of
commit ``f33cece``, on 2026-12-22 from 23:08 UTC to 01:43 UTC the next day (155 minutes), ending with ``signoff: 16 passed, 0 failed``. Before the top's
sign-off began, the checkout was brought to commit ``c995065``, which adds
only the top's rows of ``runs/signoff.csv``. Both whole sign-offs passed with
the release bars. The lines below are the check lines of each whole
sign-off's part of the log with their notes, as ``grep -E
'^(PASS|FAIL|N/A|SIGNOFF| +note)'`` takes them, with the checkout's build
folder written as ``build/``. The figures line is left out.

Partition, ``signoff run signoff/lane_partition_library_update.toml --release
-j 8`` (final DEF sha256 ``098e9133``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
           note: the design has 14907 of the 32000 cells planned
   PASS  structure    6 of 6 items passed, 34 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  crossings    6 of 6 items passed, 90 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 134 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  macros       7 of 7 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 142 s
   PASS  slack        39 of 39 items passed, 142 s
   PASS  corners      12 of 12 items passed, 143 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  frozen       8 of 8 items passed, 208 s
           note: placement: frozen.except allows 54 changes
   PASS  constrained  19 of 19 items passed, 280 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       10 of 10 items passed, 280 s
   PASS  exceptions   3 of 3 items passed, 280 s
   PASS  sdc          20 of 20 items passed, 286 s
   PASS  routing      6 of 6 items passed, 657 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 785 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 963 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  coverage     3 of 3 items passed, 1485 s
   PASS  bench        15 of 15 items passed, 1514 s
           note: tested through a level above, as meltwater_tb.dut.u_partition0, meltwater_tb.dut.u_partition1, meltwater_tb.dut.u_partition2, meltwater_tb.dut.u_partition3
   PASS  rtl          7 of 7 items passed, 1599 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 3 of 7812 compare points rest on 20000 random cycles (u_prefix_sum.base[12], u_prefix_sum.slot_address[3].value[12], u_prefix_sum.slot_address[3].value[13])
   PASS  gatesim      24 of 24 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 1734 s
           note: survivor 0 (all): rtl/prefix_sum.sv:69: u_prefix_sum.frame_first stuck at 0 as the condition of 'frame_first ? '0 : base', in the logic of u_prefix_sum.origin
           note: survivor 15 (all): rtl/codeword_parser.sv:156: u_parser.place[153] stuck at 0 in 'place[i][p] && move[d][p]', in the logic of u_parser.place
           note: survivor 22 (all): rtl/codeword_parser.sv:198: '!table_next' stuck at 1, in the logic of u_parser.refresh
           note: survivor 25 (all): rtl/lane_partition.sv:128: 'operation != OP_NONE && operation_end' stuck at 1 as the condition of 'end else if (operation != OP_NONE && operation_end) begin', in the logic of status_busy
   PASS  power        3 of 3 items passed, 1761 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25312 to 36529 ns of the run's 73768.7
   PASS  ir           2 of 2 items passed, 1798 s
           note: static, with ideal supplies: VDD over its 17 pin shapes on TopMetal1; VSS over its 17 pin shapes on TopMetal1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS lane_partition_library_update: 31 passed; not applicable: rebuilt, levels, faults

Top, ``signoff run signoff/meltwater_release_1_4.toml --release -j 8`` (final
DEF sha256 ``524049d5``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 1 s
           note: cells inside lane_partition are not counted
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 12 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  crossings    16 of 16 items passed, 28 s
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
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  slack        45 of 45 items passed, 82 s
           note: timed by the project's Liberty views as given, not flat: lane_partition
   PASS  electrical   19 of 19 items passed, 82 s
   PASS  corners      12 of 12 items passed, 83 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 84 s
   PASS  rtl          6 of 6 items passed, 85 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  macros       7 of 7 items passed, 108 s
           note: RM_IHPSG13_2P_512x32_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  clocks       16 of 16 items passed, 114 s
   PASS  constrained  19 of 19 items passed, 114 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n, trst_n
   PASS  exceptions   3 of 3 items passed, 124 s
   PASS  sdc          22 of 22 items passed, 127 s
   PASS  routing      6 of 6 items passed, 325 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 648 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_library_update/report.json)
   PASS  power        5 of 5 items passed, 1384 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25312 to 36529 ns of the run's 73768.7
           note: each lane_partition counts with the 50.48 mW of its own run
   PASS  bench        17 of 17 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 1561 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  coverage     3 of 3 items passed, 1570 s
   PASS  gatesim      24 of 24 items passed, 1572 s
   PASS  mutants      2 of 2 items passed, 1978 s
           note: survivor 7 (all): rtl/clock_gate.sv:8: u_partition0.u_router.bank_queue[0].entry[0].u_write_gate.scan_enable inverted at pin SCE of u_partition3.u_bank0.u_read_gate.u_cell
           note: survivor 98 (control): rtl/readout_merge.sv:111: u_readout_merge.grant_count[6] stuck at 0 in 'grant_count - 10'd1', in the logic of u_readout_merge.grant_count (Yosys's $sub, pin A, bit 6 of 10)
           note: survivor 100 (control): rtl/mbist_controller.sv:97: u_partition2.u_readout_engine.u_mbist.address[1] stuck at 1 in 'if (!element_end) begin', in the logic of u_partition2.u_readout_engine.u_mbist.address (Yosys's $mux, pin A, bit 1 of 9)
           note: survivor 101 (control): rtl/reset_sync.sv:11: u_partition0.u_reset_sync.second_stage is never reset
           note: survivor 108 (control): rtl/codeword_parser.sv:219: u_partition3.u_parser.group_valid is never reset
   PASS  drc          3 of 3 items passed, 2498 s
           note: black boxes, not checked inside: lane_partition (passed in build/signoff/lane_partition_library_update/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS meltwater_release_1_4: 31 passed; not applicable: frozen, rebuilt, faults
