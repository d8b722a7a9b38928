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
faces the hub. Drawn from release 1.0's GDS by `make top-picture`; release
1.1's ECO adds a few hundred small cells, which do not show at this scale
(runs/library_update_eco.rst shows where they are).*

**Status: signed off, release 1.1; the 125 MHz speed grade is signed off
as release 1.2.** Release 1.1 is release 1.0's layout
timed with the kit's cell Liberty 0.1.4 and repaired by an ECO on each
level's final database. A clean `make signoff` of commit `4ab6a15` (tag
`v1.1`) passed all 16 of its steps, with `SIGNOFF PASS` at
`lane_partition_library_update` (31 checks) and `meltwater_library_update`
(32 checks) under the release bars, every project check with its bad inputs
on the updated design, and the hand-off (section Release 1.1). Release 1.2
is a second layout of both levels at 8.0 ns, and a clean `make
grade-signoff` of commit `75bf5c3` (tag `v1.2`) passed all 18 of its
steps under the release bars (section Release 1.2).

## Targets and results

The last column names what measured each figure: a check of the `signoff`
command, a testbench run, a project check (`make` target) or a run record in
`runs/`. Every figure is that of release 1.1's run of commit `4ab6a15`,
timed with the kit's cell Liberty 0.1.4, whose sign-off figures equal the
whole runs recorded in `runs/signoff.csv`.

| Target | Limit | `lane_partition` | `meltwater` | Run |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV | at least 0; release 1.1's goals +0.20 ns partition, +0.25 ns top | func +0.352 ns, shift +9.35 ns | func +0.282 ns, shift +0.619 ns | sign-off slack, goals |
| Hold slack, every corner | at least 0; goal +0.09 ns | +0.110 ns (fast) | +0.122 ns func, +0.109 ns shift (fast) | sign-off slack, goals |
| Setup and hold, flat across the hierarchy | at least 0; goal +0.10 ns setup | | setup +0.256 ns (func slow), +0.615 ns (shift slow), hold +0.112 ns func, +0.106 ns shift (fast); across the partition boundary at least +2.92 ns setup, +0.25 ns hold | `make flat-timing` |
| Clock slew at registers, typical | at most 150 ps | 73 ps | 82 ps | sign-off clocks |
| Static IR drop at 1.0 x peak (2% at 1.25 x, shared) | 0.64% partition, 0.96% top | 0.059% | 0.913% (VDD, along the strip) | sign-off ir, runs/strip_cuts.rst |
| Strap and via current density at 1.25 x peak | under 70% of the DC limit | 19.9% | 33.4% | `make current-density` |
| Peak power window | heavier of accumulation and March B | accumulation: 50.5 mW (March B 18.7 mW) | accumulation: 208.8 mW (March B 81.6 mW) | sign-off power, `make power-window` |
| DRC (kit's main and extra rules), LVS, antennas, routing | no marker | clean; main rules in the release run, all 862 rules in a run of their own | clean; all 862 rules | sign-off drc, lvs, antenna, routing; `make signoff-partition-drc`; runs/partition_extra_rules.rst |
| Stricter antenna deck (diodes only) | no marker | | clean | runs/strict_antenna.rst |
| March B on every bank, TAP and boundary scan, final netlist | pass | pass, with planted SRAM faults found | pass | sign-off gatesim |
| Scan shift through every chain, final netlist | every chain gives the pattern back | 4 chains of 539 | 16 x 539, 706, 108 | `make scan-shift` |
| No control output unknown after reset, four-state | none | 9 outputs known | 11 outputs known | `make reset-x` |
| SRAM clock lead | 0.3 to 0.8 ns slow, positive elsewhere | 0.44 to 0.63 ns slow, 0.29 to 0.37 typ, 0.20 to 0.25 fast | | `make sram-clock-lead` |
| Throughput, evenly spread frames | at least 15,500 hits per 1,000 cycles | | 15,917 | `test=workload` |
| Hit landing without conflicts, every hit | within 18 core cycles | | 16 at worst (latency, workload and random runs) | bench monitor, `FIGURE landing_every_hit_worst_cycles` |
| Cells | 32,000 partition, 24,000 top (twice the estimates) | 15,521 synthesized; the ECO added 157 | 5,259 of its own; the ECO added 347 | sign-off size, frozen |
| Frozen since release 1.0 | ports, logic, pins, pin order, outline, placement, clock tree | pass; 54 logic cells on the repaired paths moved, listed with their reason | pass; no cell moved | sign-off frozen, runs/library_update_eco.rst |
| Outline | die area goals of the locked limits | 909.6 x 1,315.44 um, 51.9% at the floorplan | 3,798.24 x 1,519.30 um, strip 15.0% | sign-off goals, runs/outline_trial.rst |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Testbench mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 by the top's bench, which binds at a release (28 with the partition's own bench), 20 of 20 | 29 of 30, 17 of 20 | sign-off mutants, runs/mutant_survivors.rst |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-check, the sign-off command's lock, design,
testbench and coverage checks on both levels with mutants at the top, the
lock check of release 1.1's configurations, the partition's flow through
global placement with the flow's own checks,
equivalence of the placed netlist with the RTL, the early sign-off of both
levels, and the floorplan and scan checks, each of which is also run on a bad
input that it must reject.

    make signoff

rebuilds both levels of release 1.0 from a clean checkout to GDS and their
views, applies the library update's ECO to each level's final database
(`eco/`, `flow/eco.mk`) and writes the updated views, runs the whole sign-off
of `lane_partition_library_update` and then of `meltwater_library_update`
(the configurations of release 1.1), and the project's own checks on the
updated design: flat timing across the hierarchy (`make flat-timing`),
the SRAM clock lead (`make sram-clock-lead`), strap and via current density
(`make current-density`), the power window (`make power-window`), the scan
shift simulation through every chain and the four-state reset simulation of
both final netlists (`make scan-shift`, `make reset-x`), each with its bad
inputs, and collects the hand-off views (`make handoff`). It also runs the
partition's DRC once more without the release bars (`make
signoff-partition-drc`), because a release leaves the kit's extra rules out
of a design of over 10,000 cells. A whole run of each level takes about
half an hour on 15 cores with `-j 8`, its DRC with the kit's extra rules
included, and `make signoff` took 124 minutes for release 1.1, of which the
power window's four power runs take about 40.
`make signoff SIGNOFF_RUN_FLAGS=--release` applies the release bars to both
whole runs.

    make grade
    make grade-signoff

build the 125 MHz speed grade from synthesis in `build/grade_125mhz/` (its
RTL patch applied to a copy of `rtl/`), and run its whole sign-off of
`lane_partition_125mhz` and `meltwater_125mhz` with the same project checks,
the trace of the top's supply drop (`make grade-supply-trace`) and the
grade's hand-off (`make grade-handoff`). `make grade-stages STAGES="..."`
runs any stage of the flow on the grade. `make signoff` keeps rebuilding and
signing off release 1.1, and continuous integration checks the lock of the
grade's configurations too.

The build needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 process kit at `$PDK_ROOT`, OpenROAD and OpenSTA for pictures and the
project's timing scripts, KLayout for the GDS, and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` is signed off. Open items
would stand in `signoff/pending`, which holds none.

## Hand-off views

`make handoff` collects each level's views into `build/handoff/<level>/`.

| View | File |
|---|---|
| GDS | `<level>.gds` (the top with the partitions drawn in) |
| abstract | `<level>.lef` |
| timing | `<level>_{slow,typ,fast}.lib`, each corner written in a session of its own, with the cells timed by the kit's standard-cell Liberty, revision 0.1.4, which sign-off reads |
| netlist | `<level>.v` |
| parasitics | `<level>_{slow,typ,fast}.spef`, each corner's own extraction (`make corner-spef`) |
| constraints | `<level>_{func,shift}.sdc`, written from the final layout and sourcing no other file |
| IR drop and current maps | `maps/`, drawn by `make maps` |
| manifest | `MANIFEST.txt`: the commit, whether the work tree was clean, the final layout, the ECO and release 1.0's final layout it started from, the cell Liberty revision, and the sha256 of every file |

The corner parasitics come from one extraction of the final layout, scaled to
each corner as sign-off derives its own (Integration notes, section Hand-off
views). The hand-off SDC is written after the committed constraints are read
on the final tree, so each port budget names the register that
`at_mean_arrival` chose. Before collecting, `make handoff` runs `make
handoff-sdc-check`, which times each hand-off SDC and the committed
constraints in one session at all three corners, as the hand-off SDC was
written, and fails where the
worst setup or hold slack of a clock or a port differs by more than 5 ps, or
where the two time a different number of endpoints. Its bad inputs, a clock
period changed and a port's input delay dropped, must make it fail (`make
handoff-sdc-check-faults`). The collection fails if a file is missing, empty
or older than the final layout, or if the maps were drawn on another layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference model, generated and hand-written test inputs and bad inputs |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts of each level, the corner parasitics, the ECO's make rules and the hand-off |
| `eco/` | the library update's ECO of each level, on release 1.0's final database |
| `grade_125mhz/`, `constraints/grade_125mhz/` | the 125 MHz grade's RTL patch, its own flow stages and flat-timing script, and its constraints |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks: utilization and floorplan, scan chains, SRAM clock lead, flat timing, current density, power window, the corner parasitics against sign-off's, the hand-off SDC against the committed constraints, each level's timing with another Liberty revision (`make library-update`), the pictures of an ECO's changes (`make eco-pictures`), the trace of a supply's drop by layer, strap and via array (`make grade-supply-trace`) |
| `signoff/` | sign-off configurations (release 1.0's `<level>.toml`, release 1.1's `<level>_library_update.toml`, the 125 MHz grade's `<level>_125mhz.toml`), locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table, the sign-off figures and the record of each run that decided something |

## RTL freeze

The RTL is frozen at commit `ab5091e`, and both outlines are fixed:
`lane_partition` at 909.6 x 1,315.44 um (344 rows; the first outline had 348)
and `meltwater` at 3,798.24 x 1,519.30 um (Specification, section Floorplan).
A later RTL change needs a reason from a report, a review or a failing test.
Changes since the freeze:

| Change | Reason |
|---|---|
| The TAP gains a 290-cell boundary-scan register, EXTEST and SAMPLE/PRELOAD, and `tdo_en` (top only) | without them it was not an IEEE 1149.1 TAP (Design review, row F3) |

## Release 1.2: the 125 MHz speed grade

The grade runs `core_clk` at 8.0 ns and is a new layout of both levels from
synthesis on release 1.1's floorplan (specification, section Speed grade at
125 MHz; integration notes, section Speed grade at 125 MHz; pictures in
`runs/grade_125mhz_top.png` and `runs/grade_125mhz_partition.png`). Release
1.2 is commit `75bf5c3`, tagged `v1.2`. It was made by a run of

    make -j3 grade-signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout, on 2026-12-21 from 22:19 UTC, in 76 minutes. It built
both levels of the grade from synthesis to GDS and their views, ran both
whole sign-offs of `lane_partition_125mhz` and `meltwater_125mhz` with the
release bars, every project check with its bad inputs, the trace of the
top's supply drop, and `make grade-handoff`, and ended with `signoff: 18
passed, 0 failed`. In a second clean checkout of the same commit, `make
signoff-build` rebuilt release 1.1 to its final DEF sha256 `098e9133` and
`c9c8f12e`. The grade's layout is the same as that of the runs before:
final DEF sha256 `cf41d3db` (partition) and `d27da7d0` (top). `make
grade-handoff` collected 20 files a level, with manifests naming commit
`75bf5c3` and no changed path, and its SDC check passed 69 of 69. The top's DRC with all 862 rules ran
on the release run's GDS in a run of its own (`signoff run
signoff/meltwater_125mhz.toml --only drc -j 4`, 2026-12-21 from 22:24 UTC,
128 minutes): no marker, with the note that density was not checked.

| Target | Limit or goal | `lane_partition` | `meltwater` | Run |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV | goal +0.10 ns | +0.315 ns | +0.138 ns (readout_ready's boundary-scan capture) | sign-off slack, goals |
| Hold slack, every corner | goal +0.09 ns | +0.120 ns (shift, fast) | +0.102 ns (shift, fast) | sign-off slack, goals |
| Flat timing | goal +0.10 ns setup, positive hold | | setup +0.218 ns func, +0.341 ns shift; hold +0.091 ns (shift, fast) | `make flat-timing` |
| SRAM clock lead, slow | 0.6 to 0.8 ns | 0.710, 0.692, 0.668, 0.669 ns (banks 0 to 3) | | `make sram-clock-lead` |
| Clock slew at registers, typical | at most 150 ps | 82 ps | 79 ps | sign-off clocks |
| Static IR drop at 1.0 x peak | 0.64% partition, 0.96% top | 0.039% | VDD 0.724%, VSS 0.728% | sign-off ir, runs/grade_125mhz_grid.rst |
| Trace of the top's drop against sign-off's voltage file | within 5% | | VDD +0.4%, VSS +0.6% | `make grade-supply-trace` |
| Strap and via current density at 1.25 x peak | under 70% of the DC limit | 24.3% | 41.8% | `make current-density` |
| Power over the peak window, at 8.0 ns | heavier of accumulation and March B | accumulation: 54.7 mW (March B 20.9 mW) | accumulation: 226.4 mW (March B 91.0 mW) | sign-off power, `make power-window` |
| DRC, LVS, antennas, routing | no marker | clean; all 862 rules in a run of their own | clean; 590 rules under the release bars, all 862 in a run of their own | sign-off drc, lvs, antenna, routing; `make signoff-partition-drc` |
| Stricter antenna deck (diodes only) | no marker | | clean | runs/strict_antenna.rst |
| March B, TAP, boundary scan on the final netlist | pass | pass | pass | sign-off gatesim |
| Scan shift through every chain; no control output unknown after reset | pass, each bad netlist failing | 4 chains; 9 outputs known | 18 chains; 11 outputs known | `make scan-shift`, `make reset-x` |
| Throughput, hit landing | 15,500 hits per 1,000 cycles; 18 cycles | | 15,917; 16 at worst | bench at `+period_ns=8.0` |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 27 of 30, 20 of 20 | 100%; 29 of 30, 18 of 20 | sign-off coverage, mutants |
| Cells | 32,000 and 24,000 planned | 15,595 synthesized | 5,262 of its own synthesized | sign-off size |

The run's verdict lines:

    SIGNOFF PASS lane_partition_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    partition drc with the extra rules: pass, ran 862 KLayout rules
    SIGNOFF PASS meltwater_125mhz: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 18 passed, 0 failed

Nothing stands in `signoff/pending`. The whole runs' figures agree with
`runs/signoff.csv`, whose rows for both levels were renewed on this layout
by `--record` runs of the checks that the layout moves. Its bench rows are
those of the earlier whole runs of commit `d978428`'s layout, which the
layout does not move.

The grade's mutants leave the survivors of release 1.1's draw, under the
numbers that the grade's RTL gives them (runs/mutant_survivors.rst). In the
partition, judged by the top's testbench as a release asks: 16
(`u_parser.place[153]` stuck at 0 in one term, killed by the partition's
`test=random`, seed 1), 22 (`!table_next` stuck at 1, proved equal) and 25
(`operation_end` stuck at 1 in the logic of `status_busy`, killed by every
run of the partition's testbench). At the top: 8 (the test enable of bank
0's read gate in partition 3 inverted, equal by reasoning, not proved), 97
(the BIST controller's idle address, proved equal) and 98 (the reset
synchronizer's second stage never reset, killed by the partition's
testbench). Sign-off set mutant 105 of the top's control draw aside by its
own rule and drew another.

A first release run, of commit `c1ca70d` on the same layout, passed 16 of
its 18 steps. The top's record check failed on its cell area and excepted
endpoints, which `runs/signoff.csv` still held from commit `d978428`'s
layout, and the SRAM clock lead's bad input changed nothing, because it
named bank 0's branch buffer by its old size. Commit `99ad570` mended the
bad input, and commit `e1dd33a` renewed the grade's rows of the file. A
second release run, of commit `e1dd33a`, had passed the partition's whole
sign-off and its extra-rule DRC when its machine was shut down, and did not
end. The release run above was then made on commit `75bf5c3`, which adds
only a run record to `e1dd33a`. The run records of the grade are
runs/grade_125mhz_carry_loop.rst, runs/grade_125mhz_sram_lead.rst,
runs/grade_125mhz_top.rst, runs/grade_125mhz_grid.rst and
runs/grade_125mhz_release.rst, which holds the release run's check lines.

## Release 1.1

Release 1.1 is commit `4ab6a15`, tagged `v1.1`. It is release 1.0's
layout of both levels, timed with the kit's standard-cell Liberty, revision
0.1.4, in place of the flow platform's copy, revision 0.1.3, and repaired for
it by an ECO on each level's final database (`eco/`, run record
`runs/library_update_eco.rst`). The ECO changes sizes and buffers only, keeps
ports, logic, pins, pin order, outline and clock trees, and moves 54 logic
cells of the partition along their rows; every other cell stays where
release 1.0 put it. It was made by a run of

    make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout, on 2026-12-21 from 07:22 UTC, in 124 minutes.
It rebuilt release 1.0 to GDS, applied both ECOs and wrote the updated views,
ran both whole sign-offs of release 1.1's configurations with the release
bars, every project check with its bad inputs on the updated design, and
`make handoff`, and ended with `signoff: 16 passed, 0 failed`. `make ci`
passes on the same commit.

| Step | Result |
|---|---|
| release 1.0 rebuilt from the clean checkout | final DEF sha256 `9e99762b` (`lane_partition`) and `fb710e6f` (`meltwater`), those of release 1.0 |
| both ECOs and the updated views | final DEF sha256 `098e9133` and `c9c8f12e`, the same as the whole runs in `runs/signoff.csv`; every timing view from revision 0.1.4, one corner a session |
| whole sign-off of `lane_partition_library_update`, `--release` | `SIGNOFF PASS`, 31 checks, record check included; setup +0.352 ns, hold +0.110 ns; frozen: 157 cells added, 83 resized, 54 moved, 1,670 nets rerouted |
| the partition's DRC without the release bars | 862 rules including the extra ones, no marker |
| whole sign-off of `meltwater_library_update`, `--release` | `SIGNOFF PASS`, 32 checks; setup +0.282 ns, hold +0.109 ns; frozen: 347 cells added, 1 resized, none moved, 1,456 nets rerouted |
| SRAM clock lead, flat timing, current density, power window, each with its bad inputs | pass |
| scan shift and four-state reset of both final netlists, with their bad netlists | pass: 4 and 18 chains give the pattern back, 9 and 11 control outputs known after reset, every bad netlist fails |
| `make handoff`, the hand-off SDC check and the map check with their bad inputs | pass; the hand-off SDC check 69 of 69; each manifest lists 20 files, commit `4ab6a15`, work tree clean, Liberty revision 0.1.4, the ECO and release 1.0's final DEF |

The run's verdict lines:

    SIGNOFF PASS lane_partition_library_update: 31 passed; not applicable: rebuilt, levels, faults
    partition drc with the extra rules: pass, ran 862 KLayout rules; markers in build/signoff/lane_partition_library_update.drc/drc
    SIGNOFF PASS meltwater_library_update: 32 passed; not applicable: rebuilt, faults
    handoff-sdc-check: 69 passed, 0 failed
    signoff: 16 passed, 0 failed

Both manifests name the cell Liberty revision 0.1.4, the ECO and release
1.0's final layout it started from. Nothing stands in `signoff/pending`.

## Release 1.0

Release 1.0 is commit `8caf2fd`, tagged `v1.0`, signed off with the flow
platform's cell Liberty, revision 0.1.3, by a clean `make signoff` with the
release bars on 2026-12-20 (16 of 16 steps, 108 minutes): `SIGNOFF PASS
lane_partition` (30 checks) and `SIGNOFF PASS meltwater` (31 checks), setup
+0.217 and +0.297 ns, hold +0.111 and +0.105 ns, final DEF sha256 `9e99762b`
and `fb710e6f`. Its configurations, `signoff/lane_partition.toml` and
`signoff/meltwater.toml`, stay in the repository, and continuous integration
runs their lock, design and testbench checks. `make signoff` still rebuilds
release 1.0's databases, which both ECOs start from.

## Closed and open

Closed: the specification and the design review table; the RTL of every unit
of the plan at full size; the testbench with its reference model, reaching
every line and branch, with a testbench of its own at the partition's ports;
constraints of both levels and modes; both levels from synthesis through
scan, floorplan, grid, placement, clock trees, routing, an ECO stage and
extraction to GDS and their hand-off views; the whole sign-off of both levels;
flat timing, the SRAM clock lead, current density, the power window, the scan
shift and four-state reset simulations of both final netlists; the IR and
current maps at 1.25 times peak, the corner parasitics and the stand-alone
hand-off constraints; the partition's DRC with the kit's extra rules; the
strip's row cuts between the TopMetal1 straps, with a grid check that fails
on a strap that misses its rails; one Liberty revision in every hand-off
view, and the timing of a library update (`make library-update`); the
library update to the kit's Liberty 0.1.4 by an ECO on both levels, with its
own sign-off configurations, frozen checks and goals, the partition's views
written again with 0.1.4, and the project's own timing brought to sign-off's
reference registers (runs/library_update.rst, section Own timing against
sign-off).

Closed as well: the 125 MHz speed grade, release 1.2, from synthesis to its
release run, with the SRAM branches of its partition inside their window and
the trace of its top's supply drop within 5% of sign-off's voltage file.

Open: releases 1.1 and 1.2 are made, and nothing of them is open.

Not checked, or only in part:

* Flat timing and the sign-off timing apply no crosstalk.
* Power leaves out glitches (no cell delays in the workload's simulation).
* The top's static drop, 0.913% at 1.0 times peak, is close to its 0.96%
  share along the whole strip, whose VDD lies above the partitions' own
  nodes. Moving the row cuts off the TopMetal1 straps changed it by under
  0.02 points, and its cause is not traced (runs/strip_cuts.rst).
* The partition's setup margin came back on one placement, with no second
  seed tried (runs/outline_trial.rst).
* Three mutant survivors at the top (a clock gate's test enable inverted, an
  end-code term for a length no end code has, a register that is never
  reset) are equal by reasoning, and their equivalence proofs gave no answer
  within their time (runs/mutant_survivors.rst).
* The boundary-scan capture of pins that change at the capture edge is left
  undefined, as IEEE 1149.1 allows; sign-off lists those crossings as
  "other", which it does not verify.
* The stricter antenna deck is run by hand on the top's GDS, not as a step of
  `make signoff` (runs/strict_antenna.rst), last on the 125 MHz grade's GDS
  (no marker).
* The grade's SRAM branches are chosen on the tree stage's estimate, which
  read the leads of banks 2 and 3 0.05 ns longer than the routed check. They
  sit 0.068 ns inside the window's lower edge (runs/grade_125mhz_sram_lead.rst).
* The supply trace shares a via array's cuts among the solver's rows by an
  estimate, and prices slanted segments into cell pins as the voltage file
  does, which was read off the files and not from the solver
  (runs/grade_125mhz_grid.rst).
* Sign-off's DRC does not check layer density at either level (its note
  "density was not checked"); density and fill stand for the chip's DRC.
* The IDCODE manufacturer field is left 0 for the integrator.
* The project's own slow-corner timing (flat timing, `make library-update`)
  reads the router's extraction, which gives 2.6% more capacitance than
  sign-off's on the same layout, so it reads the partition's worst path about
  0.11 ns worse than sign-off. The difference is stated, not removed
  (runs/library_update.rst).
* The ECO's repair extracts nominal capacitance and models sign-off's
  slow-corner 1.12 by a share on the wires near its target. At the fast
  corner it reads hold up to 0.06 ns better than sign-off where launch and
  capture trees differ in wire load, which the top's scan-shift hold margin
  covers; both were set from sign-off's readings of the attempts
  (runs/library_update_eco.rst).
* Equivalence runs with unknown values in the RTL as don't-cares and without
  the rule that pairs registers by reset value (tools/README.rst).
