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

**Status: signed off, release 1.1.** A 125 MHz speed grade is built and
passes its whole sign-off at both levels, but is not signed off (section
Release 1.2). Release 1.1 is release 1.0's layout
timed with the kit's cell Liberty 0.1.4 and repaired by an ECO on each
level's final database. A clean `make signoff` of commit `4ab6a15` (tag
`v1.1`) passed all 16 of its steps, with `SIGNOFF PASS` at
`lane_partition_library_update` (31 checks) and `meltwater_library_update`
(32 checks) under the release bars, every project check with its bad inputs
on the updated design, and the hand-off (section Release 1.1).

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
stand in `signoff/pending`, which holds two, of the 125 MHz grade.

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

## Release 1.2: the 125 MHz speed grade (not signed off)

The grade runs `core_clk` at 8.0 ns and is a new layout of both levels from
synthesis on release 1.1's floorplan (specification, section Speed grade at
125 MHz; integration notes, section Speed grade at 125 MHz; pictures in
`runs/grade_125mhz_top.png` and `runs/grade_125mhz_partition.png`). Its whole
sign-off passes at both levels, but it is **not signed off**: the SRAM clock
lead of banks 2 and 3 in the partition (0.314 and 0.315 ns) lies under the
grade's window of 0.6 to 0.8 ns, and stands in `signoff/pending`
(runs/grade_125mhz_sram_lead.rst). The release run with the release bars
(`make grade-signoff SIGNOFF_RUN_FLAGS=--release`) has not been made yet, and
no `v1.2` tag exists. Release 1.1 stays the signed-off design, and `make
signoff-build` rebuilt it from a clean checkout of commit `b2baa7f` to its
final DEF sha256 `098e9133` and `c9c8f12e`.

Every figure below comes from the whole runs of commit `d978428`'s layout
(`signoff run signoff/<level>_125mhz.toml --record`, written to
`runs/signoff.csv`) or from the project's checks on the same build.

| Target | Limit or goal | `lane_partition` | `meltwater` | Run |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV | goal +0.10 ns | +0.366 ns (table gate enable) | +0.127 ns (readout_ready's boundary-scan capture) | sign-off slack, goals |
| Hold slack, every corner | goal +0.09 ns | +0.110 ns | +0.112 ns (shift, fast) | sign-off slack, goals |
| Flat timing | goal +0.10 ns setup, positive hold | | setup +0.219 ns func, +0.200 ns shift; hold +0.141 ns | `make flat-timing` |
| SRAM clock lead, slow | 0.6 to 0.8 ns | banks 0 and 1: 0.744, 0.726 ns; banks 2 and 3: 0.314, 0.315 ns (**miss**) | | `make sram-clock-lead` |
| Static IR drop at 1.0 x peak | 0.64% partition, 0.96% top | 0.044% | VDD 0.724%, VSS 0.729% (release 1.1's grid: 1.002%) | sign-off ir, runs/grade_125mhz_grid.rst |
| Strap and via current density at 1.25 x peak | under 70% of the DC limit | 24.7% | 41.6% | `make current-density` |
| Power over the peak window, at 8.0 ns | heavier of accumulation and March B | accumulation: 54.8 mW (March B 21.0 mW) | accumulation: 226.4 mW (March B 91.3 mW; release 1.1: 208.8 mW, 222.1 mW scaled by 8.51/8.0) | sign-off power, `make power-window` |
| DRC (all 862 rules), LVS, antennas, routing | no marker | clean | clean | sign-off |
| March B, TAP, boundary scan on the final netlist | pass | pass | pass | sign-off gatesim |
| Scan shift through every chain; no control output unknown after reset | pass, each bad netlist failing | 4 chains; 9 outputs known | 18 chains; 11 outputs known | `make scan-shift`, `make reset-x` |
| Throughput, hit landing | 15,500 hits per 1,000 cycles; 18 cycles | | 15,917; 16 at worst | bench at `+period_ns=8.0` |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 29 of 30, 20 of 20 | 100%; 29 of 30, 17 of 20 | sign-off coverage, mutants |
| Cells | 32,000 and 24,000 planned | 15,595 synthesized | 5,255 of its own synthesized | sign-off size |

The whole runs' verdict lines:

    SIGNOFF PASS lane_partition_125mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS meltwater_125mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks above were run one at a time on the grade's build, not
as one `make grade-signoff`. Their bad inputs failed as they must (the SRAM
clock lead's, flat timing's, current density's, the supply trace's, scan
shift's, four-state reset's, the hand-off SDC check's and the map check's).
`make grade-handoff` collected 20 files a level, with the hand-off SDC check
at 69 of 69 and manifests naming the grade, commit `94fad61` with a clean
work tree, and the Liberty revision 0.1.4. The power window (`make
power-window`, its script now keeping the grade's period in the workload's
name) found full-rate accumulation the heavier workload at both levels:
226.43 mW at the top and 54.77 mW in a partition, against 91.30 and
21.04 mW for March B, and its bad input failed. The trace of the top's supply drop (`make grade-supply-trace`) sums to -5.5%
of sign-off's voltage file on the whole run's files, past its 5% tolerance,
and stands in `signoff/pending` too.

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

Open: release 1.1 is made, and nothing of it is open. The 125 MHz grade's
SRAM clock lead of banks 2 and 3 and the trace of its top's supply drop
stand in `signoff/pending`, and its release run is not made (section
Release 1.2).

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
  `make signoff` (runs/strict_antenna.rst), last on release 1.1's GDS.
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
