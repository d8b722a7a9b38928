# Meltwater-SFE

Meltwater-SFE is the sparse frame decompressor and summing engine of an
electron-microscope camera's acquisition processor. It takes the Golomb-Rice
coded sparse frames of a 128 x 128-pixel counting detector on four 32-bit
valid/ready lanes, decodes up to four codewords a cycle on each lane, sums the
hits into one 16-bit saturating count per pixel in sixteen two-port SRAMs, and
reads a summed frame out on one 64-bit valid/ready port in 4,096 beats. It is
built in IHP SG13G2 at 117.5 MHz as two levels: the hardened partition
`lane_partition`, placed four times, and the top `meltwater` with the AHB-Lite
register slave, the frame sequencer, the lane elastic buffers, the readout
merge and an IEEE 1149.1 TAP with a boundary-scan register.

![meltwater routed](runs/meltwater_block.png)

*The routed block, 3,798.24 x 1,519.30 um: four `lane_partition`s in a row,
each with its four SRAMs (yellow) in two facing pairs, the TopMetal2 grid over
the die, and the top's own logic in the strip along the south edge, which
faces the hub. Drawn from release 1.5's GDS by `make top-picture`.*

## Targets and results of release 1.5

Release 1.5 is the signed-off headline release: release 1.1's partition
under a top laid out again with three RTL mends, a readout that takes 4,096
consecutive cycles with `readout_ready` high and an IDLE held through a
fabric reset that gets OKAY (release 1.4, runs/release_1.4.rst), and an
AHB-Lite slave whose release from the power-up reset gives an IDLE its OKAY
and leaves no output unknown, whatever `ahb_hready` does during the reset
(release 1.5, runs/release_1.5.rst). The 125 MHz speed grade is signed off
as release 1.3 (section Releases).
The last column names what measured each figure: a check of the `signoff`
command, a testbench run, a project check (`make` target) or a run record in
`runs/`. Every figure is that of run `release-1.5` of commit `413cfba`,
which passed all 16 steps of `make signoff` with the release bars, timed with
the kit's cell Liberty 0.1.4, unless the row names another.

| Target | Limit | `lane_partition` | `meltwater` | Run |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV | at least 0; release 1.1's goals +0.20 ns partition, +0.25 ns top | func +0.352 ns, shift +9.35 ns | func +0.576 ns (`readout_ready`'s boundary-scan capture), shift +0.535 ns (the TAP's EXTEST path to `readout_data[6]`) | sign-off slack, goals |
| Hold slack, every corner | at least 0; goal +0.09 ns | +0.110 ns (fast) | +0.112 ns func, +0.091 ns shift (fast; `ahb_hwdata[17]` into its boundary-scan cell, 0.001 ns over the goal) | sign-off slack, goals |
| Setup and hold, flat across the hierarchy | at least 0; goal +0.10 ns setup | | setup +0.256 ns (func slow), +0.461 ns (shift slow), hold +0.112 ns func, +0.107 ns shift (fast); across the partition boundary at least +3.05 ns setup, +0.28 ns hold | `make flat-timing` |
| Clock slew at registers, typical | at most 150 ps | 73 ps | 75 ps | sign-off clocks |
| Static IR drop at 1.0 x peak (2% at 1.25 x, shared) | 0.64% partition, 0.96% top | 0.059% | 0.939% (VDD, along the strip) | sign-off ir, runs/strip_cuts.rst |
| Strap and via current density at 1.25 x peak | under 70% of the DC limit | 19.9% | 39.9% (a Metal1 pin of a cell in the strip; 32.0% in release 1.4) | `make current-density` |
| Peak power window | heavier of accumulation and March B | accumulation: 50.5 mW (March B 18.7 mW) | accumulation: 209.1 mW (March B 81.9 mW) | sign-off power, `make power-window` |
| DRC (kit's main and extra rules), LVS, antennas, routing | no marker | clean; main rules in the release run, all 862 rules in a run of their own | clean; all 862 rules | sign-off drc, lvs, antenna, routing; `make signoff-partition-drc`; runs/partition_extra_rules.rst |
| Stricter antenna deck (diodes only) | no marker | | clean (run `strict-antenna-top-7` on the same layout) | runs/strict_antenna.rst |
| March B on every bank, TAP and boundary scan, final netlist | pass | pass, with planted SRAM faults found | pass | sign-off gatesim |
| Scan shift through every chain, final netlist | every chain gives the pattern back | 4 chains of 539 | 16 x 539, 723, 111 | `make scan-shift` |
| No control output unknown after reset, four-state | none | 9 outputs known | 11 outputs known, also with the master idling on the slave and `ahb_hready` following `ahb_hreadyout` | `make reset-x` |
| SRAM clock lead | 0.3 to 0.8 ns slow, positive elsewhere | 0.44 to 0.63 ns slow, 0.29 to 0.37 typ, 0.20 to 0.25 fast | | `make sram-clock-lead` |
| Throughput, evenly spread frames | at least 15,500 hits per 1,000 cycles | | 15,917 | `test=workload` |
| Readout with `readout_ready` high | 4,096 cycles plus the start latency | | 4,096 consecutive beats after a start latency of 4 or 5 cycles, 4,101 cycles at most | `test=resets`, `test=workload`, `FIGURE readout_cycles` |
| Hit landing without conflicts, every hit | within 18 core cycles | | 16 at worst (latency, workload and random runs) | bench monitor, `FIGURE landing_every_hit_worst_cycles` |
| Cells | 32,000 partition, 24,000 top (twice the estimates) | 15,521 synthesized; the ECO added 157 | 5,334 of its own, 8,349 placed | sign-off size, placement |
| Frozen since release 1.0 | ports, logic, pins, pin order, outline, placement, clock tree | pass; 54 logic cells on the repaired paths moved, listed with their reason | not frozen: laid out again on the same outline, pins and grid | sign-off frozen, runs/library_update_eco.rst |
| Outline | die area goals of the locked limits | 909.6 x 1,315.44 um, 51.9% at the floorplan | 3,798.24 x 1,519.30 um, strip 15.0% | sign-off goals, runs/outline_trial.rst |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | 99.6% of lines, 99.6% of branches; `ahb_slave` lines 186 and 187 (an address phase at the edge that ends the ERROR) and `readout_merge` lines 110 and 111 (a permit given back while none goes out) are never run | sign-off coverage |
| Testbench mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 by the top's bench, 20 of 20 | 29 of 30, 16 of 20; survivor 97 in `readout_merge` (release 1.4's 98), equal by reasoning | sign-off mutants, runs/mutant_survivors.rst |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-check, the sign-off command's lock,
design, testbench and coverage checks on both levels with mutants at the top,
the lock check of every release's configurations, the partition's flow
through global placement with its own checks, equivalence of the placed
netlist with the RTL, the early sign-off of both levels, and the floorplan and
scan checks, each also run on a bad input that it must reject.

| Command | Build |
|---|---|
| `make signoff` | rebuilds release 1.0's partition from a clean checkout to GDS, applies the library update's ECO to its final database (`eco/lane_partition.tcl`, `flow/eco.mk`) and writes its views, lays out the top from synthesis on those views (`flow/meltwater.mk`), runs the whole sign-off of `lane_partition_library_update` and then of `meltwater_release_1_5` (release 1.5), and runs the project's own checks on the updated design, each with its bad inputs: flat timing across the hierarchy (`make flat-timing`), the SRAM clock lead (`make sram-clock-lead`), strap and via current density (`make current-density`), the power window (`make power-window`), and the scan shift and four-state reset simulations of both final netlists (`make scan-shift`, `make reset-x`). It collects the hand-off views (`make handoff`) and runs the partition's DRC once more without the release bars (`make signoff-partition-drc`), because a release leaves the kit's extra rules out of a design of over 10,000 cells. A whole run of each level takes about half an hour on 15 cores with `-j 8`, its DRC with the kit's extra rules included, and `make signoff` took 124 minutes for release 1.1 and 169 for release 1.5, of which the power window's four power runs took about 40 and 55 minutes. The top's library update ECO of release 1.1 (`eco/meltwater.tcl`) and the library update study (`flow/library_update.mk`) are no longer built; they run at commit `4ab6a15`. |
| `make signoff SIGNOFF_RUN_FLAGS=--release` | the same, with the release bars on both whole runs |
| `make grade` | builds the 125 MHz speed grade from synthesis in `build/grade_125mhz/`, its RTL patch applied to a copy of `rtl/` |
| `make grade-signoff` | runs the grade's whole sign-off of `lane_partition_125mhz` and `meltwater_125mhz` with the same project checks, the trace of the top's supply drop (`make grade-supply-trace`), the census of the top's repair cells against the goal of at most 3,400 (`make grade-repair-census`), each with its bad inputs, and the grade's hand-off (`make grade-handoff`) |
| `make grade-stages STAGES="..."` | runs any stage of the flow on the grade |

The build needs the synthesis, layout, simulation and equivalence tools at
the versions of `tools/README.rst`, the IHP SG13G2 kit at `$PDK_ROOT`,
OpenROAD and OpenSTA for pictures and the project's timing scripts, KLayout
for the GDS, and the machine's `signoff` command, the project's sign-off.
Only `SIGNOFF PASS` counts as signed off. Open items would stand in
`signoff/pending`, which holds none.

## Releases

| Release | Commit | `core_clk` | Sign-off configurations | Run records | Build |
|---|---|---|---|---|---|
| 1.0 | `8caf2fd` | 8.51 ns (117.5 MHz) | `lane_partition`, `meltwater` | run `release-1.0` in runs/runs.csv; [Releases](doc/releases.rst), section Release 1.0 | `make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4` on `8caf2fd` |
| 1.1 | `4ab6a15` | 8.51 ns (117.5 MHz) | `lane_partition_library_update`, `meltwater_library_update` (release 1.0's layout timed with the kit's cell Liberty 0.1.4 and repaired by an ECO on each level's final database) | run `release-1.1`; runs/library_update.rst, runs/library_update_eco.rst; [Releases](doc/releases.rst), section Release 1.1 | `make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4` on `4ab6a15` |
| 1.2 | `75bf5c3` | 8.0 ns (125 MHz) | `lane_partition_125mhz`, `meltwater_125mhz` (a second layout of both levels) | run `release-1.2`; runs/grade_125mhz_release.rst; [Releases](doc/releases.rst), section Release 1.2, which lists the grade's other records | `make -j3 grade-signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4` on `75bf5c3` |
| 1.3 | `cf9fd29` | 8.0 ns (125 MHz) | `lane_partition_125mhz`, `meltwater_125mhz` (release 1.2's partition, the top laid out again) | run `release-1.3`; runs/grade_125mhz_recovery.rst, runs/grade_125mhz_release_1.3.rst; [Releases](doc/releases.rst), section Release 1.3 | `make -j3 grade-signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4` on `cf9fd29` |
| 1.4 | `c995065` | 8.51 ns (117.5 MHz) | `lane_partition_library_update`, `meltwater_release_1_4` (release 1.1's partition, the top laid out again with the readout and fabric-reset mends) | run `release-1.4`; runs/release_1.4.rst; [Releases](doc/releases.rst), section Release 1.4 | `make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4` on `c995065` |
| 1.5 | `413cfba` | 8.51 ns (117.5 MHz) | `lane_partition_library_update`, `meltwater_release_1_5` (release 1.1's partition, the top laid out again with the AHB slave's power-up mend as well) | run `release-1.5`; runs/release_1.5.rst; [Releases](doc/releases.rst), section Release 1.5 | `make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4` on `413cfba` or the current commit |

A checkout made from the landed main may hold no git tags, so each release
is found by its commit in this table. The tags `v1.0` to `v1.5` are
a convenience only. Releases 1.1 to 1.3 stay buildable from their own
commits, as the table shows (release 1.2's `make grade` gave final DEF sha256
`cf41d3db` and `d27da7d0` again on 2026-12-22). `make signoff` on the current
commit builds release 1.5: it starts from release 1.0's partition (final DEF
sha256 `9e99762b`), rebuilds release 1.1's partition to `098e9133` and lays
the top out to `e5390e9a`.

## 125 MHz speed grade

The grade runs `core_clk` at 8.0 ns on a layout of its own from synthesis on
release 1.1's floorplan (Specification, section Speed grade at 125 MHz).
Releases 1.2 and 1.3 of the grade do not carry the RTL changes of releases
1.4 and 1.5 (the readout rate, an IDLE held through a fabric reset, and the
AHB slave's record at power-up): build them from their own commits. `make
grade` on a later commit builds the grade with those changes, and that build
has not been signed off.

| Figure | Limit or goal | Release 1.2 (`release-1.2` of `75bf5c3`) | Release 1.3 (`release-1.3` of `cf9fd29`) | Measured by |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV | goal +0.10 ns | `lane_partition` +0.315 ns; `meltwater` +0.138 ns (readout_ready's boundary-scan capture) | `lane_partition` +0.315 ns; `meltwater` +0.132 ns (the same capture) | sign-off slack, goals |
| Hold slack, every corner | goal +0.09 ns | `lane_partition` +0.120 ns, `meltwater` +0.102 ns (shift, fast) | `lane_partition` +0.120 ns, `meltwater` +0.098 ns (shift, fast) | sign-off slack, goals |
| Flat timing | goal +0.10 ns setup, positive hold | setup +0.218 ns func, +0.341 ns shift; hold +0.091 ns (shift, fast) | setup +0.218 ns func, +0.347 ns shift; hold +0.083 ns (shift, fast) | `make flat-timing` |
| Power over the peak window (accumulation) | heavier of accumulation and March B | `lane_partition` 54.7 mW, `meltwater` 226.4 mW | `lane_partition` 54.7 mW, `meltwater` 226.3 mW | sign-off power, `make power-window` |
| The top's own power over that window, partitions and SRAMs left out | lower than release 1.2 | 7.449 mW (run `recovery-base`, the same final DEF rebuilt from `f1486d3`) | 7.355 mW | sign-off's power table, `make grade-repair-census` |
| Static IR drop at 1.0 x peak | 0.64% partition, 0.96% top | `lane_partition` 0.039%; `meltwater` VDD 0.724%, VSS 0.728% | `lane_partition` 0.039%; `meltwater` VDD 0.724%, VSS 0.728% | sign-off ir, runs/grade_125mhz_grid.rst |
| Cell area of the top | goal at most 165,000 um2 (release 1.3) | 206,838 um2 (`--record` run of `e1dd33a` on the same layout) | 135,634 um2 | sign-off placement, goals |
| Repair cells of the top | goal at most 3,400 (release 1.3) | 6,782, all in the strip | 2,274, all in the strip | `make grade-repair-census`, runs/grade_125mhz_recovery.rst |
| Top's DRC with all 862 rules | no marker | clean (a run of its own on the release GDS) | clean, in the release run and again in a run of its own, the partitions as black boxes that passed their own | sign-off drc |

## Hand-off views

`make handoff` collects each level's views into `build/handoff/<level>/`, and
`make grade-handoff` those of the grade.

| View | File |
|---|---|
| GDS, abstract, netlist | `<level>.gds` (the top with the partitions drawn in), `<level>.lef`, `<level>.v` |
| timing | `<level>_{slow,typ,fast}.lib`, each corner written in a session of its own, with the cells timed by the kit's standard-cell Liberty, revision 0.1.4, which sign-off reads |
| parasitics | `<level>_{slow,typ,fast}.spef`, each corner's own extraction (`make corner-spef`): one extraction of the final layout, scaled to each corner as sign-off derives its own (Integration notes, section Hand-off views) |
| constraints | `<level>_{func,shift}.sdc`, written from the final layout after the committed constraints are read on the final tree, so each port budget names the register that `at_mean_arrival` chose, and sourcing no other file. Before collecting, `make handoff-sdc-check` times each hand-off SDC and the committed constraints in one session at all three corners, and fails where the worst setup or hold slack of a clock or a port differs by more than 5 ps, or where the two time a different number of endpoints. A changed clock period and a dropped input delay must make it fail (`make handoff-sdc-check-faults`). |
| IR drop and current maps | `maps/`, drawn by `make maps` |
| manifest | `MANIFEST.txt`: the commit, whether the work tree was clean, the final layout and where it comes from (for the partition, the ECO and release 1.0's final layout it started from), the cell Liberty revision, and the sha256 of every file. The collection fails if a file is missing, empty or older than the final layout, or if the maps were drawn on another layout. |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference model, generated and hand-written test inputs and bad inputs |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts of each level, the corner parasitics, the ECO's make rules and the hand-off |
| `eco/` | the library update's ECO of each level, on release 1.0's final database; the top's is built at commit `4ab6a15` only |
| `grade_125mhz/`, `constraints/grade_125mhz/` | the 125 MHz grade's RTL patch, its own flow stages, repair aims and flat-timing script, and its constraints |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks: utilization and floorplan, scan chains, SRAM clock lead, flat timing, current density, power window, the corner parasitics against sign-off's, the hand-off SDC against the committed constraints, each level's timing with another Liberty revision (`make library-update` at commit `4ab6a15`), the pictures of an ECO's changes (`make eco-pictures`), the trace of a supply's drop by layer, strap and via array (`make grade-supply-trace`), the census of the grade top's repair cells and its picture (`make grade-repair-census`, `make grade-repair-picture`) |
| `signoff/` | sign-off configurations (release 1.0's `<level>.toml`, release 1.1's `<level>_library_update.toml`, release 1.4's `meltwater_release_1_4.toml` and release 1.5's `meltwater_release_1_5.toml`, each with release 1.1's partition configuration, the 125 MHz grade's `<level>_125mhz.toml`), locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, releases |
| `runs/` | the runs table, the sign-off figures and the record of each run that decided something |

## Closed and open

Closed: the specification and design review; the RTL of every unit at full
size; the testbench and reference model, reaching every line and branch, and
the partition's own testbench; both levels from synthesis to GDS with their
hand-off views, whole sign-off, maps at 1.25 times peak and every project
check above; the partition's DRC with the kit's extra rules; the strip's row
cuts between the TopMetal1 straps, with a grid check that fails on a strap
that misses its rails; the library update to the kit's Liberty 0.1.4 (release
1.1), with the project's own timing brought to sign-off's reference registers
(runs/library_update.rst, section Own timing against sign-off); the 125 MHz
grade (release 1.2), with the SRAM branches of its partition inside their
window and its top's supply trace within 5% of sign-off's voltage file; the
recovery of the grade's top (release 1.3), from 6,782 repair cells and
206,838 um2 to 2,274 cells and 135,634 um2 (runs/grade_125mhz_recovery.rst);
the readout at 4,096 consecutive beats and the OKAY to an IDLE held through a
fabric reset, with the top laid out again (release 1.4, runs/release_1.4.rst);
the OKAY to an IDLE at the end of the power-up reset whatever `ahb_hready`
does, with no output unknown after it, and the top laid out again (release
1.5, runs/release_1.5.rst).

Open: nothing. Releases 1.1 to 1.5 are made, and nothing of them is open. The
README's figures come from the release runs of commits `413cfba` (release
1.5), `75bf5c3` and `cf9fd29` (the grade) unless a row names another.

Not checked, or only in part:

| Item | State and reason | Record |
|---|---|---|
| Crosstalk | not applied by flat timing or by the sign-off timing; since release 1.3 the grade's top is also built without the router's crosstalk cures on nets into the partitions, which no limit asks for | runs/grade_125mhz_recovery.rst |
| Glitch power | left out, as the workload's simulation has no cell delays | |
| Layer density | not checked by sign-off's DRC at either level (its note "density was not checked"); density and fill stand for the chip's DRC | |
| Stricter antenna deck (diodes only) | run by hand on the top's GDS only, never on the partition's and not as a step of `make signoff`; last on release 1.5's top GDS (run `strict-antenna-top-7`, no marker) | runs/strict_antenna.rst |
| Top's static drop | 0.939% at 1.0 times peak in release 1.5 (0.931% in release 1.4, 0.913% in release 1.1), close to its 0.96% share along the whole strip, whose VDD lies above the partitions' own nodes; moving the row cuts off the TopMetal1 straps changed it by under 0.02 points, and its cause is not traced | runs/strip_cuts.rst |
| Partition's setup margin | came back on one placement, with no second seed tried | runs/outline_trial.rst |
| Grade top's worst setup path | readout_ready's boundary-scan capture, +0.132 ns in release 1.3 (+0.138 ns in 1.2) against the goal of +0.10 ns, because its input budget counts from the top tree's latency at the reference register; a hold buffer there, or a later tree, takes it under the goal | runs/grade_125mhz_top.rst, runs/grade_125mhz_recovery.rst |
| Grade top's hold | +0.098 ns in scan shift at the fast corner, 0.008 ns over the goal; the repairs aim 0.025 ns over it, and sign-off read up to 0.017 ns below them in release 1.3 | runs/grade_125mhz_recovery.rst |
| Incremental builds of the grade's top | the route stage's hash covers the clock-tree stage's DEF and not its database, which carries the crosstalk setting; an older route can survive a change to it, while a clean build is exact | runs/grade_125mhz_recovery.rst |
| Mutant survivors, release 1.1 top (those of releases 1.4 and 1.5 in the same record) | three (a clock gate's test enable inverted, an end-code term for a length no end code has, a register that is never reset) are equal by reasoning, and their equivalence proofs gave no answer within their time | runs/mutant_survivors.rst |
| Mutant survivors, grade | survivor 8 (the test enable of bank 0's read gate in partition 3 inverted) is equal by reasoning, not proved; mutant 105 of the top's control draw (`group_valid` never reset) was set aside by sign-off's rule in release 1.2's run and counted as a survivor in release 1.3's (17 of 20), and is equal by reasoning, not proved; the testbench was not changed for it | runs/mutant_survivors.rst |
| Boundary-scan capture of pins that change at the capture edge | left undefined, as IEEE 1149.1 allows; sign-off lists those crossings as "other", which it does not verify | |
| Grade's SRAM branches | chosen on the tree stage's estimate, which read the leads of banks 2 and 3 0.05 ns longer than the routed check; they sit 0.068 ns inside the window's lower edge | runs/grade_125mhz_sram_lead.rst |
| Grade's supply trace | shares a via array's cuts among the solver's rows by an estimate, and prices slanted segments into cell pins as the voltage file does, which was read off the files and not from the solver | runs/grade_125mhz_grid.rst |
| Grade's bench figures in `runs/signoff.csv` | those of the earlier whole runs of commit `d978428`'s layout, which the layout does not move | |
| IDCODE manufacturer field | left 0 for the integrator | |
| Project's own slow-corner timing (flat timing, and `make library-update` at commit `4ab6a15`) | reads the router's extraction, which gives 2.6% more capacitance than sign-off's on the same layout, so it reads the partition's worst path about 0.11 ns worse than sign-off; the difference is stated, not removed | runs/library_update.rst |
| The library update ECO's repair (release 1.1, which releases 1.4 and 1.5 keep at the partition) | extracts nominal capacitance and models sign-off's slow-corner 1.12 by a share on the wires near its target; at the fast corner it reads hold up to 0.06 ns better than sign-off where launch and capture trees differ in wire load, which the top's scan-shift hold margin covers; both were set from sign-off's readings of the attempts | runs/library_update_eco.rst |
| Equivalence | runs with unknown values in the RTL as don't-cares and without the rule that pairs registers by reset value | tools/README.rst |
| A transfer held through a fabric reset that overlaps a core reset | forgotten if sampled at the second-last `fabric_clk` edge before `fabric_rst_n` rises, or earlier, with `core_rst_n` low at a later edge of the reset: its data phase gets OKAY with no effect, and a read returns 0, which a master can't tell from a register at 0; nothing in the block tells such a transfer from the record's power-up value | Interface, section Resets; Integration notes, section Known limitations |
| Top's hold margin | +0.091 ns in scan shift at the fast corner, 0.001 ns over the goal of +0.09 ns (`ahb_hwdata[17]` into its boundary-scan cell) | runs/release_1.5.rst |
| The readout merge's permits | rely on each partition answering every permit once its first words are read, which the testbench shows with `readout_ready` at 100%, 70% and 40% and no proof covers | Specification, section Operations |
