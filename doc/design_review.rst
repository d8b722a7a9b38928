Design review
=============

The specification of Meltwater-SFE was reviewed before design work by working
concrete cases through it: sizes against the floorplan, timing budgets across
the boundary and the corners, the clock and power plans, and the design's own
hazards. Rows R1 to R9 come from that review, rows C1 to C4 from a second
review of the revised specification, rows W1 to W3 from weaknesses found
by reasoning while the Interface was written, rows F1 to F6 from a review
of the first full pass to GDS, rows F7 to F10 from a review of the
signed-off block before release, and rows F11 and F12 from faults of the
project's own checks that the library update to the kit's Liberty 0.1.4
brought out, and rows G1 to G10 from two reviews of the specification's
section on the speed grade at 125 MHz, made before its RTL patch, and rows P1
and P2 from faults of the top's RTL seen at the block's ports after release
1.3, mended in release 1.4, and row P3 from a fault seen after release 1.4,
mended in release 1.5. A row whose covering run does
not exist yet says that it is open. Whether a run passes is shown by the
sign-off report of its level.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The last word of a run holds three hits and the end code (k = 2,
       every fifth pixel hit) and no word follows it. The parser waited for
       the next word, so the run never ended, and between frames a frame's
       last hits waited for the next frame.
     - high
     - The window carries a count of valid bits and never waits for the next
       word, and an end code closes its word.
     - ``test=workload`` (every lane idle after its last end code, readout
       against the model), ``test=format`` (the hub pausing after words
       inside a frame)
   * - R2
     - k = 2, start offset 20: a codeword at bits 20 to 32, an escape at 33
       to 61, and an escape from bit 62 with two of its ones in the window.
       The length at 62 read unknown bits as q = 2, a false hit at gap 8.
     - high
     - A length counts only when its codeword ends within the valid bits, and
       the chain stops before the first incomplete codeword.
     - ``test=format`` (escapes and end codes at every offset near both word
       edges, two escapes across the window from every start offset)
   * - R3
     - Base 4,090 and gap 10 gave 4,101, which a 12-bit address turned into
       pixel 5 with no flag. An escape gap of 4,095 counted the base pixel
       twice.
     - high
     - The running address is 15 bits. A hit at 4,096 or beyond is dropped
       with every later hit of its frame and sets the sticky overrun flag.
     - ``test=format`` (overrun on two lanes, escape gaps of 4,095, flags in
       STATUS and IRQ_STATUS, then a clean run)
   * - R4
     - A word of 32 one-bit codewords takes eight groups, and with the first
       group landing at edge 12 the last landed at 19. In the sustained
       workload the buffers after the edge stayed full and hits landed at 18
       to 22.
     - high
     - Nine edges from the south-edge register to the SRAM write, so the
       dense word lands by edge 16. ``laneN_ready`` follows a credit count of
       words held by the partition, so the sustained workload lands within 18.
       Back-to-back words of more than eight codewords are a parser conflict,
       reported as a figure.
     - ``test=latency`` (bound asserted for the dense word,
       ``FIGURE landing_dense_cycles``,
       ``FIGURE dense_back_to_back_landing_cycles``), ``test=workload``
       (bound asserted, ``FIGURE landing_workload_cycles``), ``test=random``
       (bound asserted on conflict-free traffic,
       ``FIGURE landing_conflict_free_cycles``)
   * - R5
     - Shifting 0101 through the core ``reset_sync`` reset the core on every
       second ``tck`` edge. ``trst_n`` through a two-flop synchronizer held
       the TAP in Test-Logic-Reset for two edges, so an IDCODE read from the
       first edge failed.
     - high
     - ``reset_sync`` passes its port straight through when ``scan_mode`` =
       1, and ``trst_n`` is released without a synchronizer.
     - ``test=tap`` (IDCODE from the first ``tck`` edge after ``trst_n``
       rises), ``test=scan`` (with ``scan_mode`` = 1 a reset released takes
       effect at the first ``tck`` edge), ``make scan-shift`` on the final
       netlists of both levels (every chain gives the pattern back after
       exactly its traced length)
   * - R6
     - Sign-off computed IR drop at the workload's average power, and a run
       of 8 frames with its readout averages about 0.38 of peak SRAM energy,
       so a top drop passing at 0.96% would be near 3% at 1.25 times peak.
       Current density had the same fault, and BIST was never compared.
     - high
     - Both workloads are measured per cycle over a steady window. The power
       window of sign-off is the heavier one's, marked by
       ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``, and the
       current-density check scales its currents by 1.25.
     - ``make power-window`` (sign-off's power over both windows at both
       levels: accumulation 208 mW at the top against 82.9 mW for March B,
       so both configurations name ``test=workload``; run record "Peak power
       window"), the sign-off IR drop over that window, and
       ``make current-density`` at 1.25 times its currents
   * - R7
     - Every fourth pixel hit (k = 2): every hit goes to one bank, and the
       block retires 4,000 hits per 1,000 cycles against 16,000. Pitch 2
       uses two banks, and a vertical line one.
     - high
     - Not fixed. Every map from address bits to four banks aliases some
       regular pitch, and the plain map keeps every odd pitch at full rate.
       Evenly spread frames are defined as those whose every four
       consecutive hits fall in four banks, and the aliasing is stated in
       the Specification, section Throughput and bank aliasing.
     - ``test=workload`` (goal on pitch 5, ``FIGURE hits_per_kcycle``),
       ``test=random`` (``FIGURE pitch2_hits_per_kcycle``,
       ``FIGURE pitch4_hits_per_kcycle``,
       ``FIGURE random_hits_per_kcycle``)
   * - R8
     - If width 4 synthesizes to 17,200 cells and width 3 to 15,700,
       choosing the width nearest 16,000 cells picks 3, and the block then
       retires at most 12,000 hits per 1,000 cycles against a goal of 15,500.
     - medium
     - The width is chosen with its throughput, and width 5 gains nothing
       over 4. Row C4 now excludes width 3.
     - run record "Decode width at the first synthesis" (15,000, 16,615 and
       19,413 cells for widths 3, 4 and 5; width 4 kept, 15,917 hits per
       1,000 cycles in ``test=workload``)
   * - R9
     - A 40 um channel between stacked banks leaves five rows (12,960 um2)
       for a bank's read register, forwarding, increments, BIST selects and
       hold cells (10,100 to 11,000 um2), 78 to 85% full before the clock
       tree.
     - medium
     - The banks pair pin edge to pin edge around two 80 um channels (bank 0
       MX under bank 1 R0, bank 2 MX under bank 3 R0), at 52 to 57%.
     - run record "Bank channel density" (61% and 57% placed, before the
       clock tree), the global-route figures of run record "Front-end
       region", and run record "Partition clock tree, routing and hand-off
       views" (detailed routing with no marker)
   * - C1
     - Frames sent back to back: the top counted end codes, and saw a run's
       last end code several cycles after the partition had parsed it, when
       the first groups of the next frame were already summed into the
       current run.
     - high
     - Each partition gets the run's frame count with ``OP_RUN``, stops at
       the run's last end code and holds later words, whose lengths are
       computed with the next run's k.
     - ``test=boundary`` (the hub streams across run boundaries, each frame
       coded with its run's k, readouts against the model), ``test=ahb``
       (a run of no frames leaves the held words to the next run)
   * - C2
     - An AHB write issued just after a fabric reset: the slave, still held
       by its reset synchronizer, misses an address phase that completes
       because ``ahb_hready`` comes from another slave, and the write is
       lost but answered OKAY.
     - high
     - The slave gives wait states (HREADYOUT low) while it is in reset,
       so a transfer caught by the reset waits, and it gives one two-cycle
       ERROR when the reset ends. No flop without reset is needed, so the
       outputs are the same from any start state once reset has acted.
     - ``test=resets`` with ``ahb_hready`` driven high independently
       (address phases while ``fabric_rst_n`` is low and on the first edge
       after it rises, reads and writes, also in mid-traffic)
   * - C3
     - Scan capture can fail hold between the core, fabric and TAP clock
       trees, and no mode times it: ``shift`` sets ``scan_en`` = 1, so only
       shift paths are timed.
     - high
     - ``scan_en`` is left unconstrained in the ``shift`` timing, so that
       capture paths on ``tck``, across the trees too, are timed and
       repaired for hold (Specification, section Test).
     - the whole sign-off of both levels (hold in ``shift`` at every
       corner) and ``make flat-timing`` (run record "Top clock trees, routing
       and flat timing"), after the top's trees were balanced for scan shift
   * - C4
     - A decode width of 3 cannot meet the 18-cycle landing: a word of 32
       one-bit codewords needs 11 groups, and the last lands at edge 19.
     - medium
     - ``DECODE_WIDTH`` is limited to 4 and 5.
     - ``test=latency`` (the dense-word bound asserted at the package's
       width)
   * - W1
     - A core-register transfer is waiting for its handshake when
       ``fabric_rst_n`` is asserted. The slave's reset raises HREADYOUT, so
       the master sees OKAY, with read data 0, for a transfer that may not
       have taken place.
     - medium
     - The transfer is held through the reset and answered with ERROR, like
       one caught during the reset (Interface, section Resets).
     - ``test=resets`` (a core-register read in flight when
       ``fabric_rst_n`` falls)
   * - W2
     - With ``readout_valid`` and ``readout_ready`` both registered at the
       partition boundary, a valid and ready handshake cannot carry one
       beat a cycle: the partition learns of a stall only after it has shown
       the next beat.
     - medium
     - ``readout_ready`` of the partition is a permission with a fixed
       latency of two cycles, every beat shown is taken, and the reader holds
       room for three permitted beats (Interface, section Ports of
       ``lane_partition``).
     - readout checks of every run, with ``readout_ready`` high 40% of the
       time in ``test=saturate`` and 70% in ``test=random``
   * - W3
     - March B's fail flags and addresses are never seen set in simulation,
       because the testbench cannot place a fault in a macro.
     - low
     - None in the design. The testbench's own model of the SRAM plants
       stuck-at faults named by a plusarg, and is used in place of the
       kit's model in every simulation.
     - ``test=bist_fault`` (six faults in four partitions, stuck at 0 and
       at 1, results through the registers and the TAP)
   * - W4
     - A burst of words of four codewords offered one a cycle to an idle
       lane during a run: every lane holds ``laneN_ready`` low for two
       cycles near the start of the burst, because the parser computes a
       word's lengths again when its last codeword runs into a word that
       arrived later.
     - low
     - None. The sustained rate stays one word a cycle, the Interface now
       bounds the drop at two cycles, and the throughput goal is met.
     - ``test=format`` (the burst, with the drop checked against two
       cycles), ``test=random`` (``FIGURE full_rate_words_per_kcycle``)
   * - F1
     - The top's DRC ended at sign-off's time-out in the kit's latch-up rules,
       and the records read the 180 minutes as "patience 3", which no run set.
       Run alone, that part spent its time on the strip's well ties: each
       filled row of 3.8 mm merged into one tie of 28,340 points, and the
       time grew 5.4 times when the rows doubled in length.
     - blocks sign-off
     - The top has rows only in the strip, in segments of at most 474.7 um,
       and none beside the partitions. The texts were corrected.
     - run ``top-drc-segmented`` (DRC clean in 23 minutes), runs/top_latchup.rst
   * - F2
     - The specification starts the partitions at 52%, 344 rows, but the
       outline kept 348 rows (50.5%) for setup margin.
     - floorplan requirement missed
     - The partition is built at 344 rows (909.6 x 1,315.44 um) and the
       locked die-area goals hold both outlines. The worst path, the parser's
       table gate enable, signs off at +0.217 ns. An ECO stage on each level's
       routed database repairs the last setup, hold, slew and load misses.
     - run ``partition-344-2``, runs/outline_trial.rst, sign-off goals
   * - F3
     - The TAP had no boundary-scan register, EXTEST and SAMPLE/PRELOAD fell
       to BYPASS, and ``tdo`` had no enable, so the chip could not chain it
       or test the interconnect to the hub.
     - function missing
     - A 290-cell boundary-scan register over the functional pins, EXTEST and
       SAMPLE/PRELOAD, and ``tdo_en`` (Interface, section TAP), an RTL change
       after the freeze.
     - ``test=tap,tap_states,sample_preload,extest,sample_traffic`` on the RTL
       and the final netlist (sign-off bench and gatesim)
   * - F4
     - Mutant survivors rested on arguments, and two at the partition's own
       ports survived only because the top hid them.
     - verification gap
     - A testbench at the partition's own ports, and each other survivor
       killed by a test or proved equal by the equivalence checker.
     - sign-off mutants at both levels, runs/mutant_survivors.rst
   * - F5
     - The 18-cycle landing was measured on each run's last hit-carrying word
       only, from the run-done interrupt, up to 2 cycles high.
     - requirement checked in part
     - A bench monitor matches every hit to the bank write that lands it and
       asserts the bound for every conflict-free hit.
     - ``test=latency``, ``workload``, ``random`` on the RTL and the final
       netlist (``FIGURE landing_every_hit_worst_cycles``)
   * - F6
     - The specification's grid table gave the partition Metal5 straps over
       its cells, which the layout does not have.
     - document wrong
     - The specification states the grid as built, with its reason and the IR
       and current-density figures that support it.
     - Specification, section Power grid and IR drop
   * - F7
     - The partition's configuration left the kit's extra rules out, so no
       run had held the latch-up rules to the partitions, which are most of
       the die, while the README called the partition clean under main and
       extra rules.
     - DRC claim with no run behind it
     - The setting is removed from both configurations, and ``make
       signoff`` runs the partition's DRC again without ``--release``,
       which leaves the extra rules out over 10,000 cells. The top's wrong
       comment on the setting is gone.
     - step ``signoff-partition-drc`` (862 rules, no marker),
       runs/partition_extra_rules.rst
   * - F8
     - The strip's first row cut, at x = 478 um, lay under a TopMetal1
       strap, which had no via to the rails there (48 PDN-0110 warnings),
       and the top's worst static drop sat in that segment.
     - grid defect
     - Every cut lies between the straps, found from the strap pattern that
       the grid step lays, and the grid step fails unless each strap crosses
       its rails whole with a via stack. On the old floorplan it fails.
     - top grid step, sign-off ir and grid, runs/strip_cuts.rst
   * - F9
     - The top's hand-off timing views were written with the kit's Liberty
       revision 0.1.4, while sign-off, flat timing and the partition's views
       use revision 0.1.3, so an integrator would time one block with two
       cell models.
     - hand-off inconsistent
     - Every hand-off view and constraint of both levels is written from the
       Liberty that sign-off reads, whose revision the manifest names. A
       library update's effect is timed on the final layouts.
     - ``make handoff`` (manifest), ``make library-update``,
       runs/library_update.rst
   * - F10
     - Laid out again with the new cuts, the top failed sign-off's load check
       on two pins (321 fF of 300 and 608 fF of 600). The ECO's 15% load
       margin only applied where the flow, on nominal capacitance, already
       saw a limit broken, and sign-off reads 1.12 times that at the slow
       corner.
     - blocks sign-off
     - Before the routed repair, each pin within 15% of its limit gets the
       limit less 15%, in two passes so that new buffers count.
     - sign-off electrical, runs/strip_cuts.rst
   * - F11
     - The project's level and flat timing read the constraints before the
       parasitics, so ``at_mean_arrival`` picked its reference register on a
       tree without wires, and the top's shift-mode output budgets ended
       0.34 ns early: 0.39 ns less setup than sign-off.
     - own check wrong
     - Both scripts read every level's parasitics first, as sign-off does.
       The rest of the difference on the partition (0.11 ns) is the router's
       extraction against sign-off's, and is stated.
     - runs/library_update.rst, section Own timing against sign-off
   * - F12
     - The hand-off SDC is written with three corners loaded and was checked
       with two, so the check's committed constraints picked another
       reference register, and two partition outputs that the hand-off's
       register launches differed by 23 ps in clock reconvergence credit.
     - own check wrong
     - The check loads the same three corners as the writer.
     - ``make handoff-sdc-check`` (69 of 69), runs/library_update_eco.rst
   * - G1
     - The bench's default core period is 8.51 ns, so a grade whose bench
       runs don't pass ``+period_ns=8.0`` computes release 1.1's 208.8 mW
       instead of about 222 mW, and the top's VDD drop reads 0.913% (pass)
       where 125 MHz gives about 0.97% (fail). Maps and current density read
       6% low.
     - high
     - Every bench run of the grade passes ``+period_ns=8.0``, in the
       grade's design files and the partition's extra bench.
     - the grade's bench logs (core period 8.000 ns in every run), the power
       window of the grade against release 1.1's scaled by 8.51/8.0 in
       runs/grade_125mhz_grid.rst
   * - G2
     - Before clock trees the table gate's clock pin and its launching
       registers arrive together, so the carry loop reads about 0.9 ns better
       until the tree adds the gate's lead, and the library update's ECO
       does not carry over.
     - medium
     - The grade's partition constraints give the table gates' clock pins
       the lead as a negative latency until the tree is built.
     - runs/grade_125mhz_carry_loop.rst (the enable's slack with the latency
       at the first placed run and after the tree)
   * - G3
     - Moving the enable's launching registers to another branch gains
       nothing in a balanced tree. The deficit is 0.16 ns (0.26 ns with the
       goal), not 0.5 ns.
     - low
     - The gate's place in the tree is changed instead, by splitting it into
       40 gates near the leaves.
     - the grade's partition sign-off, setup slack on the table gates'
       enables against the +0.10 ns goal
   * - G4
     - The SRAM read and hold budgets must use one lead derived with OCV
       (effective about 0.35 ns of a 0.5 ns lead), which raises the hold
       delay on the SRAM inputs to about 0.43 ns a pin.
     - low
     - The specification derives the lead once with OCV, for the read, hold
       and read-modify-write rows.
     - ``make sram-clock-lead`` of the grade with its window, the grade's
       hold slack at the fast corner
   * - G5
     - Other paths than the carry lose the same 0.51 ns: the lane buffer,
       parser and prefix sum ends at +0.416 ns would read -0.094 ns, and at
       the top ``readout_ready`` into its boundary-scan cell at +0.282 ns
       would read -0.228 ns. The plan named no fix for them.
     - high
     - The grade is synthesized and placed at 8.0 ns, and the routed repair
       of both levels aims at the goals with sign-off's 12% of extra wire
       capacitance at the slow corner. The boundary-scan capture path's
       budget is stated.
     - the grade's sign-off setup slack at both levels against the +0.10 ns
       goal
   * - G6
     - The hold budget into the SRAMs left out the 0.05 ns hold uncertainty
       and the +0.09 ns goal: at a 0.55 ns target each driven input needs
       0.56 ns of hold delay, more than the one delay cell that the lower
       limit was to keep, and banks at 0.45 to 0.59 ns would pass the check.
     - medium
     - The window is 0.6 to 0.8 ns with both terms in, and the grade's
       clock-tree stage aims at 0.7 ns.
     - ``make sram-clock-lead`` of the grade, runs/grade_125mhz_sram_lead.rst
   * - G7
     - The early clock of port B costs the read-modify-write loop the lead,
       and the hold delay in front of port B adds to it: about 1.06 ns
       together at the target, not 0.64 ns, and nearly the same anywhere in
       the window.
     - medium
     - The budget row counts both. Raising the lead costs the loop nothing.
     - runs/grade_125mhz_sram_lead.rst (setup slack of each bank's loop at
       its measured lead), the grade's partition sign-off
   * - G8
     - After the split, the enable's launching and capturing clock branches
       part above the 40 gates, so OCV adds a tenth of the tree's latency to
       the lead: about 0.46 ns, not 0.3 ns. A -0.3 ns latency before the tree
       would show the loop 0.16 ns too good.
     - medium
     - The constraints give the split gates -0.45 ns.
     - runs/grade_125mhz_carry_loop.rst (each gate's lead after the tree),
       the grade's partition sign-off
   * - G9
     - The grid rule of the grade named no factor of 1.25, and the
       partitions' drop also rises with the clock.
     - medium
     - None needed for the top: the 0.96% share applies at the peak window
       and is the top's 1.2% at 1.25 times peak, and the specification now
       says so. The partition's drop (0.059% of 0.64% at release 1.1) is
       checked by its own sign-off.
     - the grade's sign-off ir at both levels, the maps at 1.25 times peak
   * - G10
     - The rail current at 1.25 times peak was given at 1.2 V, while the
       analysis is at the slow corner's 1.08 V, 11% more current.
     - low
     - The figure was taken out of the specification; no decision used it.
     - none needed
   * - P1
     - ``readout_ready`` held high through a readout: ``readout_valid`` fell
       for two cycles after beats 1,023, 2,047 and 3,071, so beat 4,095
       left 4,101 cycles after beat 0. The merge permitted the next partition
       only once the last beat of the one before had arrived, and a
       partition answers a permit two cycles later.
     - medium
     - The merge counts each partition's beats received and permits in
       flight, moves on at 1,024, and takes each beat from the partition
       that it permitted two cycles before. A permit that finds no beat is
       given back to its partition.
     - ``test=resets`` and ``test=workload`` (beat 4,095 exactly 4,095
       cycles after beat 0, with the start latency printed)
   * - P2
     - The master idles on this slave (HSEL high, HTRANS IDLE) through a
       fabric reset. At the end of the reset the IDLE's data phase got the
       two-cycle ERROR, because nothing that survived the reset told a
       held transfer from an IDLE.
     - medium
     - A register that the fabric reset does not clear records, at every
       edge with ``ahb_hready`` high, whether a NONSEQ or SEQ transfer to
       this slave was sampled. The ERROR is given only when it is set.
     - ``test=resets`` (IDLE and BUSY through resets of 3, 5 and 8 cycles,
       and the held transfers of the table Fabric reset alone)
   * - P3
     - ``ahb_hready`` follows this slave's ``ahb_hreadyout`` (low) through the
       power-up reset. The record of P2 kept its power-up value, so the
       first release gave the two-cycle ERROR to an IDLE at random, and a
       four-state simulation left the slave's outputs unknown.
     - medium
     - While the slave is in reset and sees the core in reset, the record is
       cleared at each edge with ``ahb_hready`` low at it and at the two
       edges before. A fabric reset alone is unchanged, and a transfer
       sampled from the last edge before ``fabric_rst_n`` rises keeps its
       ERROR. One sampled earlier in a fabric reset that overlaps a core
       reset ends with OKAY and no effect, which the Interface (Resets)
       states.
     - ``test=resets`` (a reset of both domains with ``ahb_hready`` following
       ``ahb_hreadyout``, from both values of the record, and the held
       transfers at its end), ``make reset-x`` (four-state, with
       ``ahb_hready`` following ``ahb_hreadyout``)
