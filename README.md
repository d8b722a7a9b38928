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
faces the hub. Drawn from the GDS by `make top-picture`.*

**Status: signed off, release 1.0.** A clean `make signoff` of commit
`8caf2fd` (tag `v1.0`) passed all 16 of its steps, with `SIGNOFF PASS` at
`lane_partition` (30 checks) and `meltwater` (31 checks) under the release
bars, the partition's DRC with the kit's extra rules, every project check
with its bad inputs, and the hand-off (section Release 1.0).

## Targets and results

The last column names what measured each figure: a check of the `signoff`
command, a testbench run, a project check (`make` target) or a run record in
`runs/`. Every figure is that of the release run of commit `8caf2fd`,
whose sign-off figures equal the whole runs recorded in `runs/signoff.csv`.

| Target | Limit | `lane_partition` | `meltwater` | Run |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV | at least 0 | func +0.217 ns, shift +9.42 ns | func +0.297 ns, shift +0.457 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.111 ns (fast) | +0.105 ns func and shift (fast) | sign-off slack |
| Setup and hold, flat across the hierarchy | at least 0 | | setup +0.104 ns (func slow), hold +0.105 ns (fast); across the partition boundary at least +2.94 ns setup, +0.28 ns hold | `make flat-timing` |
| Clock slew at registers, typical | at most 150 ps | 71 ps | 78 ps | sign-off clocks |
| Static IR drop at 1.0 x peak (2% at 1.25 x, shared) | 0.64% partition, 0.96% top | 0.058% | 0.909% (VDD, along the strip) | sign-off ir, runs/strip_cuts.rst |
| Strap and via current density at 1.25 x peak | under 70% of the DC limit | 19.7% | 33.4% | `make current-density` |
| Peak power window | heavier of accumulation and March B | accumulation: 50.3 mW (March B 18.6 mW) | accumulation: 208.1 mW (March B 81.2 mW) | sign-off power, `make power-window` |
| DRC (kit's main and extra rules), LVS, antennas, routing | no marker | clean; main rules in the release run (16 minutes), all 862 rules in a run of their own (10 minutes) | clean; all rules, 29 minutes | sign-off drc, lvs, antenna, routing; `make signoff-partition-drc`; runs/partition_extra_rules.rst |
| Stricter antenna deck (diodes only) | no marker | | clean | runs/strict_antenna.rst |
| March B on every bank, TAP and boundary scan, final netlist | pass | pass, with planted SRAM faults found | pass | sign-off gatesim |
| Scan shift through every chain, final netlist | every chain gives the pattern back | 4 chains of 539 | 16 x 539, 706, 108 | `make scan-shift` |
| No control output unknown after reset, four-state | none | 9 outputs known | 11 outputs known | `make reset-x` |
| SRAM clock lead | 0.3 to 0.8 ns slow, positive elsewhere | 0.42 to 0.61 ns slow, 0.28 to 0.37 typ, 0.20 to 0.25 fast | | `make sram-clock-lead` |
| Throughput, evenly spread frames | at least 15,500 hits per 1,000 cycles | | 15,917 | `test=workload` |
| Hit landing without conflicts, every hit | within 18 core cycles | | 16 at worst (latency, workload and random runs) | bench monitor, `FIGURE landing_every_hit_worst_cycles` |
| Cells | 32,000 partition, 24,000 top (twice the estimates) | 15,521 | 5,259 of its own | sign-off size |
| Outline | die area goals of the locked limits | 909.6 x 1,315.44 um, 51.9% at the floorplan | 3,798.24 x 1,519.30 um, strip 15.0% | sign-off goals, runs/outline_trial.rst |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Testbench mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 by the top's bench, which binds at a release (28 with the partition's own bench), 20 of 20 | 29 of 30, 17 of 20 | sign-off mutants, runs/mutant_survivors.rst |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-check, the sign-off command's lock, design,
testbench and coverage checks on both levels with mutants at the top, the
partition's flow through global placement with the flow's own checks,
equivalence of the placed netlist with the RTL, the early sign-off of both
levels, and the floorplan and scan checks, each of which is also run on a bad
input that it must reject.

    make signoff

rebuilds both levels from a clean checkout to GDS and their hand-off views,
runs the whole sign-off of `lane_partition` and then of `meltwater`, and the
project's own checks: flat timing across the hierarchy (`make flat-timing`),
the SRAM clock lead (`make sram-clock-lead`), strap and via current density
(`make current-density`), the power window (`make power-window`), the scan
shift simulation through every chain and the four-state reset simulation of
both final netlists (`make scan-shift`, `make reset-x`), each with its bad
inputs, and collects the hand-off views (`make handoff`). It also runs the
partition's DRC once more without the release bars (`make
signoff-partition-drc`), because a release leaves the kit's extra rules out
of a design of over 10,000 cells. A whole run of each level takes about
half an hour on 15 cores with `-j 8`, its DRC with the kit's extra rules
included, and `make signoff` takes about two hours.
`make signoff SIGNOFF_RUN_FLAGS=--release` applies the release bars to both
whole runs.

The build needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 process kit at `$PDK_ROOT`, OpenROAD and OpenSTA for pictures and the
project's timing scripts, KLayout for the GDS, and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` is signed off. Open items would
stand in `signoff/pending`, which is empty.

## Hand-off views

`make handoff` collects each level's views into `build/handoff/<level>/`.

| View | File |
|---|---|
| GDS | `<level>.gds` (the top with the partitions drawn in) |
| abstract | `<level>.lef` |
| timing | `<level>_{slow,typ,fast}.lib`, each corner written in a session of its own, with the cells timed by the flow platform's copy of the kit's Liberty, revision 0.1.3, which sign-off reads |
| netlist | `<level>.v` |
| parasitics | `<level>_{slow,typ,fast}.spef`, each corner's own extraction (`make corner-spef`) |
| constraints | `<level>_{func,shift}.sdc`, written from the final layout and sourcing no other file |
| IR drop and current maps | `maps/`, drawn by `make maps` |
| manifest | `MANIFEST.txt`: the commit, whether the work tree was clean, the cell Liberty revision, and the sha256 of every file |

The corner parasitics come from one extraction of the final layout, scaled to
each corner as sign-off derives its own (Integration notes, section Hand-off
views). The hand-off SDC is written after the committed constraints are read
on the final tree, so each port budget names the register that
`at_mean_arrival` chose. Before collecting, `make handoff` runs `make
handoff-sdc-check`, which times each hand-off SDC and the committed
constraints in one session at the slow and fast corners and fails where the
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts of each level, the corner parasitics and the hand-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks: utilization and floorplan, scan chains, SRAM clock lead, flat timing, current density, power window, the corner parasitics against sign-off's, the hand-off SDC against the committed constraints, each level's timing with another Liberty revision (`make library-update`) |
| `signoff/` | sign-off configurations, locked limits and open items |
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

## Release 1.0

Release 1.0 is commit `8caf2fd`, tagged `v1.0`. It was made by a run of

    make -j3 signoff SIGNOFF_RUN_FLAGS="--release -j 8" THREADS=4

from a clean checkout, on 2026-12-20 from 23:50 UTC, in 108 minutes. It
rebuilt both levels to GDS and their views, ran both whole sign-offs with
the release bars (no open item allowed), every project check with its bad
inputs, and `make handoff`, and ended with `signoff: 16 passed, 0 failed`.
`make ci` passes on the same commit.

| Step | Result |
|---|---|
| both levels built from the clean checkout | the same figures as the whole runs in `runs/signoff.csv` (sign-off's record check) |
| whole sign-off of `lane_partition`, `--release` | `SIGNOFF PASS`, 30 checks; the release leaves the kit's extra rules out at this size |
| the partition's DRC without the release bars | 862 rules including the extra ones, no marker, 10 minutes |
| whole sign-off of `meltwater`, `--release` | `SIGNOFF PASS`, 31 checks, DRC with the extra rules |
| SRAM clock lead, flat timing, current density, power window, each with its bad inputs | pass |
| scan shift and four-state reset of both final netlists, with their bad netlists | pass: 4 and 18 chains give the pattern back, 9 and 11 control outputs known after reset, every bad netlist fails |
| `make handoff`, the hand-off SDC check and the map check with their bad inputs | pass; the hand-off SDC check 46 of 46; each manifest lists 20 files, commit `8caf2fd`, work tree clean, final DEF sha256 `9e99762b` (`lane_partition`) and `fb710e6f` (`meltwater`) |

The run's verdict lines:

    SIGNOFF PASS lane_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    partition drc with the extra rules: pass, ran 862 KLayout rules; markers in build/signoff/lane_partition.drc/drc
    SIGNOFF PASS meltwater: 31 passed; not applicable: frozen, rebuilt, faults
    handoff-sdc-check: 46 passed, 0 failed
    signoff: 16 passed, 0 failed

Both manifests name the cell Liberty revision 0.1.3, which sign-off and
every timing view and constraint of the hand-off use. Nothing stands in
`signoff/pending`. The known limitations are listed under "Not checked, or
only in part" below.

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
view, and the timing of a library update (`make library-update`).

Open: nothing stands in `signoff/pending`, and release 1.0 is made.

Not checked, or only in part:

* Flat timing and the sign-off timing apply no crosstalk.
* Power leaves out glitches (no cell delays in the workload's simulation).
* The top's static drop, 0.909% at 1.0 times peak, is close to its 0.96%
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
  `make signoff` (runs/strict_antenna.rst).
* The IDCODE manufacturer field is left 0 for the integrator.
* The flow's synthesis, placement, clock trees and repairs time the cells
  with the kit's Liberty, revision 0.1.4, while sign-off, flat timing and
  every hand-off view use the flow platform's copy, revision 0.1.3. Timed
  with 0.1.4, the partition's worst path, the parser's table gate enable,
  loses 0.171 ns, enough to miss at the slow corner in the project's own
  timing (runs/library_update.rst), so a library update needs that path
  repaired first.
* Equivalence runs with unknown values in the RTL as don't-cares and without
  the rule that pairs registers by reset value (tools/README.rst).
