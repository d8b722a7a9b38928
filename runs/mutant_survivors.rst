Mutant survivors of the partition and the top
=============================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and a mutant survives when every run of every
bench still passes. The partition's only bench was the top's testbench, in
which its mutants were placed in ``u_partition0``, so a change that the top's
frame sequencer or its own registers absorb left no trace. The partition is
handed off alone, so it now has a testbench at its own ports, and each
survivor that no test can reach was given to the equivalence checker.

Partition testbench
-------------------

``lane_partition_tb`` drives every port of ``lane_partition`` directly, as the
Interface gives them (section Ports of ``lane_partition``), with ``scan_mode``,
``scan_en`` and ``scan_in`` held at 0. It builds its own frames, keeps the
expected count of every pixel, sends lane words only while it holds a credit,
and checks the following in every cycle:

* ``status_busy`` rises at the rising edge after the one that samples a
  listed command while no operation is in progress, and never otherwise. It
  stays high until the one cycle of ``status_done``, in which it falls, and
  ``status_done`` is never high at any other time.
* A clear pass takes 512 to 524 cycles from busy to done, BIST 8,704 to 8,716,
  a readout with ``readout_ready`` held high 1,024 to 1,036, and a run of 0
  frames at most 2. A run ends only after its last word has been sent and
  within 64 cycles of it.
* While ``rst_n`` is low every status, credit and readout output is low. This
  is also checked 0.1 of a period after ``rst_n`` falls between a rising and a
  falling edge, before the next rising edge, during a run, a readout, a clear
  pass and BIST. A command strobe at the first or second rising edge after
  ``rst_n`` rises is ignored, and one at the third is taken.
* ``readout_valid`` is high only two cycles after ``readout_ready`` and only
  in a readout, each of the 1,024 beats carries the expected counts, and
  ``readout_last`` comes with beat 1,023 alone.
* ``lane_credit`` comes only in a run, once for each word of the run and never
  ahead of the words sent. ``status_frame`` pulses once for each end code.
  ``status_overrun`` is cleared by ``OP_RUN`` and rises only in a run that
  holds a hit beyond 4,095.
* The BIST results are cleared by ``OP_BIST``, are final at its done, name the
  lowest stuck word of each faulty bank, and read 0 at once when ``rst_n``
  falls.
* ``scan_out`` is low.

.. list-table:: Runs of the partition testbench
   :header-rows: 1

   * - Run
     - Content
   * - ``test=operations``
     - unlisted commands, clear, readout of zeros, the example word of the
       Interface (section Frame format), six words held with no run, a run
       of 0 frames, an end code at every offset, commands while busy,
       escapes and ordinary codewords at every k, an overrun and its
       clearing, readouts at 100%, 50% and 30% ``readout_ready``, BIST
   * - ``test=random``, seeds 1 and 2
     - three rounds of random frames of every style and k, the next run's
       words held through BIST and a clear pass, random lane gaps and
       ``readout_ready``
   * - ``test=resets``
     - the release of ``rst_n`` at three offsets, ``rst_n`` asserted during a
       run, a readout, a clear pass and BIST, lane words and commands while
       it is low, and a run and readout after it
   * - ``test=frames``
     - a run of 65,535 frames of one word, then three more frames that
       saturate three pixels at 65,535
   * - ``test=bist_fault``
     - four stuck bits in banks 0, 2 and 3 through ``+sram_fault``, two BISTs
       and ``rst_n`` during a third

The six runs take about 2 s together in the simulator of the sign-off
command, and all six also pass in the flow's own simulator. The bench is an
``[[extra_bench]]`` of the partition's sign-off configuration, so its runs
count for the bench, coverage and mutant checks.

Survivors
---------

Run ``mutants-before`` is the sign-off mutant check of each level with the
benches as they were. Run ``mutants-partition-bench`` repeats the partition's
with its new testbench. The top's check counts only the top's testbench, so
the partition's bench cannot move the top's list, and each of its survivors is
answered below. Run ``mutants-top-boundary-scan`` repeats the top's check
after the boundary-scan register came into the RTL, which changed the draw.

.. list-table:: Partition survivors (draw of the default seed)
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 0
     - ``u_prefix_sum.frame_first`` stuck at 0 as the condition of
       ``origin``
     - survives, proved equal (``prefix_origin_frame_first``)
   * - 15
     - ``u_parser.place[153]`` stuck at 0 in one term
       ``place[i][p] && move[d][p]`` of the boundary chain
     - killed by ``test=random``, seed 1
   * - 22
     - ``!table_next`` stuck at 1 in ``u_parser.refresh``
     - survives, proved equal (``parser_refresh_table_next``)
   * - 25
     - ``operation != OP_NONE && operation_end`` stuck at 1 in the logic of
       ``status_busy``
     - killed by every run of the partition testbench (``test=resets`` is
       the one recorded)

.. list-table:: Top survivors (draw of the default seed)
   :header-rows: 1

   * - Mutant, before and after the boundary scan
     - Change
     - Outcome
   * - 5, then 7
     - ``scan_enable`` inverted at SCE of the clock gate of
       ``u_partition3.u_bank0.u_read_gate``, so the bank's read register
       loads in every cycle
     - survives, equal by reasoning but not proved (see Unchecked)
   * - 28, not drawn after
     - ``u_partition3.u_readout_engine.operation_done`` stuck at 1
     - survived at the top, killed at the partition's ports by every run
   * - 29, not drawn after
     - ``!table_end_code[p]`` stuck at 1 in the one term of
       ``u_partition0.u_parser.move`` for offset 4 and length 15
     - survived, equal by reasoning but not proved (see Unchecked)
   * - 97, then 97
     - ``u_partition2.u_readout_engine.u_mbist.address[1]`` stuck at 1 in
       the value that ``address`` keeps while the controller is idle
     - survives, proved equal (``mbist_idle_address``)
   * - 98, then 98
     - ``u_partition0.u_reset_sync.second_stage`` is never reset
     - survives at the top, killed at the partition's ports by
       ``test=resets`` and ``test=bist_fault``
   * - 103, then 105
     - ``u_partition3.u_parser.group_valid`` is never reset
     - survives, equal by reasoning but not proved (see Unchecked)

No mutant of the boundary-scan code survives in
``mutants-top-boundary-scan``. Two of its mutants were proved equal by the
check itself and replaced in the draw.

.. list-table:: Caught mutants
   :header-rows: 1

   * - Level and draw
     - ``mutants-before``
     - ``mutants-partition-bench``
     - ``mutants-top-boundary-scan``
   * - partition, all modules
     - 26 of 30
     - 28 of 30
     -
   * - partition, control logic
     - 20 of 20
     - 20 of 20
     -
   * - top, all modules
     - 27 of 30
     -
     - 29 of 30
   * - top, control logic
     - 17 of 20
     -
     - 17 of 20

At the top, mutant 28 ends the partition's operation one cycle after it
starts, but the frame sequencer waits for the done pulses of all four
partitions and, for a readout, for the last beat at the port, and the other
three partitions finish in the same cycle as partition 3 would. Mutant 98
delays the partition's reset by up to one edge after ``core_rst_n`` falls.
The top's own registers at the partition's outputs are already in reset
then, and what the partition does in that edge reaches only counts that the
Interface leaves undefined after a core reset (section Resets). Neither shows
at the top's ports, so both are answered by the partition's testbench.

Equivalence proofs
------------------

Each case in ``tests/cases/mutants`` is the diff that makes one mutant in the
RTL, with the module to prove at. ``tools/prove_mutant.sh`` synthesizes the
mutant and runs two jobs of the equivalence checker: the original RTL against
the mutant's netlist, and the mutant's RTL against the same netlist, which
checks the synthesis. A case passes only when both prove equal. Every job
holds the reset for three cycles first, as the specification asks, with
``scan_en`` (and ``scan_mode``) at 0, and leaves registers free to pair as
they will. The rule against glitches on clocks and resets is off, for the
reason given in the script. Where the reference holds an x (the default of an
if and else-if chain that the select around it never takes, in the parser and
the readout engine), that x may take any value.

The banks' SRAM is a black box to the checker, whose read data could change in
any cycle. For mutants in the banks and the readout engine the cases therefore
prove at ``back_end``, the four banks and the readout engine wired as in the
partition with every other input free, and replace the SRAM with
``sram_read_port.sv``: a read register that loads free data at an enabled read
and holds otherwise, with every enabled pin of the array compared between the
two designs.

.. list-table:: Proofs (run ``mutant-proofs``)
   :header-rows: 1

   * - Case
     - Scope
     - Original against the mutant
     - Mutant's synthesis
   * - ``prefix_origin_frame_first``
     - ``prefix_sum``
     - equal (exit 0), with x free
     - equal
   * - ``parser_refresh_table_next``
     - ``codeword_parser``
     - equal (exit 0), x may take any value
     - equal
   * - ``mbist_idle_address``
     - ``back_end``
     - equal (exit 0), x may take any value, 4 boxes compared at their pins
     - equal
   * - ``parser_move_end_code``
     - ``codeword_parser``
     - no answer (exit 2): no relation between the registers in 901 s of a
       1,200 s budget
     - equal
   * - ``parser_group_valid_reset``
     - ``lane_partition``
     - no answer (exit 2): no relation in 1,376 s of 1,800 s
     - equal
   * - ``bank_read_gate_test_enable``
     - ``back_end``
     - different (exit 1): the write data of bank 0 after 571 cycles of free
       inputs, starting with a hit while the reset is asserted
     - equal
   * - ``readout_done_stuck``
     - ``back_end``
     - different (exit 1), as it must be
     - equal
   * - ``reset_sync_second_stage``
     - ``lane_partition``
     - different (exit 1), as it must be
     - equal

The last two are mutants that the partition's testbench kills. They are kept
as cases with ``expect: different`` and show that the script fails a mutant
that is not equal. Mutant 97 was also proved with x held free, and mutant 22
was not: with x free that job gave no answer in 1,384 s.

New checks seen to fail
-----------------------

The two mutants named for the partition were written into copies of the RTL
(the same diffs as the last two cases) and run through the partition's
testbench:

.. list-table:: First errors of the two mutants
   :header-rows: 1

   * - Run
     - ``operation_done`` stuck at 1
     - ``second_stage`` never reset
   * - ``test=operations``
     - clear took 1 cycle from busy to done, expected 512 to 524
     - passes
   * - ``test=random``, seeds 1, 2
     - clear took 1 cycle from busy to done
     - passes
   * - ``test=resets``
     - a command 2 cycles after ``rst_n`` rose left busy low, since the
       clear before it had ended at once
     - right after ``rst_n`` fell during a run: busy 1, overrun 1, credit 1
   * - ``test=frames``
     - clear took 1 cycle from busy to done
     - passes
   * - ``test=bist_fault``
     - BIST took 1 cycle, with fail 0000 against 1101 expected
     - right after ``rst_n`` fell during BIST: busy 1, fail 1101

In ``mutants-partition-bench`` the sign-off check itself records mutant 15 as
caught by ``lane_partition_tb.test=random,seed=1`` and mutant 25 by
``lane_partition_tb.test=resets``.

Unchecked
---------

* Mutant 5, now 7 (top). The read register of a bank is loaded one edge
  after every read and the SRAM's read data changes only at a read, so
  loading it in every cycle should change nothing that a later write or beat
  uses. The checker gave no answer at ``lane_partition`` in 1,437 s. At
  ``back_end`` it reported a difference whose trace begins with a hit while
  the reset is asserted, which the partition never sends, and the trace was
  not replayed. A probe that ran the original and the mutant side by side at
  ``back_end``, with the testbench's SRAM model and 600,000 cycles of random
  hits, commands and resets (hits during reset among them), found no
  difference, and all six runs of the partition's testbench and three more
  seeds of ``test=random`` pass with the mutant. The mutant only holds the
  clock gate's test input high, the kind that the sign-off check sets aside
  when its own analysis of the design finishes, which it did not at the top.
* Mutant 29 (top, before the boundary scan). The term differs only for an
  end code whose length in the table is 15, while every end code is loaded
  with length 17. The flag and the length are loaded together, but neither
  has a reset, and the checker did not find this relation.
* Mutant 103, now 105 (top). ``group_valid`` without a reset is cleared by
  the first rising edge of the reset, because ``group_ready`` is high and the
  parser cannot go while the partition is in reset. What it holds before that
  edge reaches only registers that are in reset too. The checker gave no
  answer at ``lane_partition``, and ``codeword_parser`` alone cannot be
  equal, because ``group_ready`` is free there and can keep the power-up
  value through the reset.
* Mutant 15 is found by ``test=random`` with seeds 1 and 7 of the eight
  seeds tried. The runs keep seeds 1 and 2, so seed 1 catches it, but no test
  aims at the term.
* Mutant 98 stays in the top's list, and so did mutant 28 before the draw
  changed, as above.
* A first attempt at ``mutants-top-boundary-scan``, made while the top's
  testbench was still being brought up for the boundary scan, stopped because
  its run ``test=tap,tap_states,sample_preload,extest,sample_traffic`` failed
  with no mutant on. The run recorded here is the repeat, with no failure.

The 125 MHz grade
-----------------

The grade's release run (commit ``75bf5c3``, run ``release-1.2`` of the runs
table) drew over the grade's RTL, whose patch for the table gate moves some
numbers. Its survivors are mutants of the list above:

.. list-table:: Survivors of the grade's release run
   :header-rows: 1

   * - Level and draw
     - Survivors
     - Caught
   * - partition, all modules (the top's testbench)
     - 16 (mutant 15 above, ``u_parser.place[153]``), 22, 25
     - 27 of 30
   * - partition, control logic
     - none
     - 20 of 20
   * - top, all modules
     - 8 (mutant 5, then 7, above: the read gate's test enable)
     - 29 of 30
   * - top, control logic
     - 97, 98
     - 18 of 20

In the top's control draw, sign-off set mutant 105 (``group_valid`` never
reset, above) aside by its own rule and drew another in its place. The first
release run of the grade, of commit ``c1ca70d`` on the same layout, had
counted 17 of 20 there.

Release 1.3's run (commit ``cf9fd29``, run ``release-1.3``), on the same RTL,
left the same survivors. Sign-off did not set mutant 105 aside this time and
counted it as a survivor, so the top's control draw caught 17 of 20 (limit
70%). Mutant 105 is equal by the reasoning above and not proved, and the
testbench was not changed for it.

Release 1.4
-----------

Release 1.4's run (commit ``c995065``, run ``release-1.4``) changed the top's
RTL, so the top's draw is new. The partition's draw caught 26 of 30 and 20
of 20, with the top's bench. The top's caught 29 of 30 (two more proved
equivalent by sign-off) and 16 of 20 in control logic, against limits of 85%
and 70%. Its survivors are mutant 7 (a clock gate's test enable inverted),
100 (``u_mbist.address[1]`` stuck at 1, proved equal above as
``mbist_idle_address``), 101 (a partition's reset synchronizer never reset)
and 108 (``group_valid`` never reset), all of earlier draws, and one new
one:

* Mutant 98 holds bit 6 of ``u_readout_merge.grant_count`` at 0 in the
  decrement that gives back a permit that found no beat. A permit finds no
  beat only before partition 0's first words are read or while partition 0
  is idle, and then the count holds only the permits in flight, at most 2,
  so bit 6 is already 0. The mutant is equal by this reasoning and not
  proved. The decrement itself (``rtl/readout_merge.sv`` lines 110 and 111)
  is never run by the bench, because the queue always has room when such a
  permit returns, and it is listed in the README as a line that no run
  covers. The testbench was not changed for it in this release.

Release 1.5
-----------

Release 1.5's run (commit ``413cfba``, run ``release-1.5``) changed the top's
RTL again, so the top's draw is new. The partition's draw caught 26 of 30
and 20 of 20, with the top's bench, as in release 1.4. The top's caught 29
of 30 (two more proved equivalent by sign-off) and 16 of 20 in control logic,
against limits of 85% and 70%. Its survivors are the same five mutants as
release 1.4's, renumbered by the new draw: mutant 7 (a clock gate's test
enable inverted), 97 (release 1.4's 98, bit 6 of
``u_readout_merge.grant_count`` held at 0 in the decrement), 99 (release
1.4's 100, ``u_mbist.address[1]`` stuck at 1), 100 (release 1.4's 101, a
partition's reset synchronizer never reset) and 108 (``group_valid`` never
reset). The reasoning above holds for each, none of them is proved, and the
testbench was not changed for them. The decrement of mutant 97
(``rtl/readout_merge.sv`` lines 110 and 111) is still never run by the bench.
The draw's one mutant of the slave's record, mutant 103 (``data_phase`` stuck
at 0), was caught by the ``resets`` run. No mutant fell on the new clearing
term or on ``ready_history``; the ``resets`` run and the second four-state
reset run fail without the term (run record "Release 1.5", section
Testbench).
