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

**Status: SIGNOFF PASS at both levels; the clean run that signs the block
off, and release 1.0, are still to come.** Both levels give
`SIGNOFF PASS` in their whole sign-off runs of commit `b011799`
(`lane_partition` 29 checks, `meltwater` 30), whose figures stand in
`runs/signoff.csv`. A release run of `make signoff` from a clean checkout of
commit `eefc630` gave `SIGNOFF PASS` at both levels with the release bars and
passed 14 of its 15 steps; the scan shift and reset simulations failed on a
build fault, which is fixed. The block counts as signed off once one clean
`make signoff` passes every step, and that run becomes release 1.0 (section
Release 1.0).

## Targets and results

The last column names what measured each figure: a check of the `signoff`
command, a testbench run, a project check (`make` target) or a run record in
`runs/`. Sign-off figures come from the whole runs of commit `b011799`, which
the release candidate run of `eefc630` reproduced exactly, and the project
checks' from that run, except the scan shift and reset simulations, which
were run on the same netlists after the fix.

| Target | Limit | `lane_partition` | `meltwater` | Run |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV | at least 0 | func +0.217 ns, shift +9.42 ns | func +0.253 ns, shift +0.652 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.111 ns (fast) | +0.107 ns func, +0.041 ns shift (fast) | sign-off slack |
| Setup and hold, flat across the hierarchy | at least 0 | | setup +0.104 ns (func slow), hold +0.043 ns (shift fast); across the partition boundary at least +3.09 ns setup, +0.28 ns hold | `make flat-timing` |
| Clock slew at registers, typical | at most 150 ps | 71 ps | 75 ps | sign-off clocks |
| Static IR drop at 1.0 x peak (2% at 1.25 x, shared) | 0.64% partition, 0.96% top | 0.058% | 0.915% (VDD, west end of the strip) | sign-off ir, runs/ir_maps.rst |
| Strap and via current density at 1.25 x peak | under 70% of the DC limit | 19.7% | 30.9% | `make current-density` |
| Peak power window | heavier of accumulation and March B | accumulation: 50.3 mW (March B 18.7 mW) | accumulation: 208.2 mW (March B 81.4 mW) | sign-off power, `make power-window` |
| DRC (kit's main and extra rules), LVS, antennas, routing | no marker | clean | clean; latch-up rules included, 25 minutes | sign-off drc, lvs, antenna, routing; runs/top_latchup.rst |
| Stricter antenna deck (diodes only) | no marker | | clean | runs/strict_antenna.rst |
| March B on every bank, TAP and boundary scan, final netlist | pass | pass, with planted SRAM faults found | pass | sign-off gatesim |
| Scan shift through every chain, final netlist | every chain gives the pattern back | 4 chains of 539 | 16 x 539, 706, 108 | `make scan-shift` |
| No control output unknown after reset, four-state | none | 9 outputs known | 11 outputs known | `make reset-x` |
| SRAM clock lead | 0.3 to 0.8 ns slow, positive elsewhere | 0.44 to 0.62 ns slow, 0.29 to 0.37 typ, 0.20 to 0.25 fast | | `make sram-clock-lead` |
| Throughput, evenly spread frames | at least 15,500 hits per 1,000 cycles | | 15,917 | `test=workload` |
| Hit landing without conflicts, every hit | within 18 core cycles | | 16 at worst (latency, workload and random runs) | bench monitor, `FIGURE landing_every_hit_worst_cycles` |
| Cells | 32,000 partition, 24,000 top (twice the estimates) | 15,521 | 5,259 of its own | sign-off size |
| Outline | die area goals of the locked limits | 909.6 x 1,315.44 um, 51.9% at the floorplan | 3,798.24 x 1,519.30 um, strip 15.0% | sign-off goals, runs/outline_trial.rst |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Testbench mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 29 of 30, 17 of 20 | sign-off mutants, runs/mutant_survivors.rst |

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
of a design of over 10,000 cells. A whole run of each
level takes about half an hour on 15 cores with `-j 8`, the top's DRC with
the kit's latch-up rules included. `make signoff SIGNOFF_RUN_FLAGS=--release`
applies the release bars to both whole runs.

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

Release 1.0 is to be a run of `make -j3 signoff SIGNOFF_RUN_FLAGS="--release
-j 8"` from a clean checkout, which rebuilds both levels to GDS and their
views, runs both whole sign-offs with the release bars (no open item
allowed), every project check with its bad inputs, and `make handoff`; the
commit that it runs on is then tagged `v1.0`. It has not been tagged yet.

The candidate run of commit `eefc630`:

| Step | Result |
|---|---|
| both levels built from the clean checkout | same figures as the recorded whole runs |
| whole sign-off of `lane_partition`, `--release` | `SIGNOFF PASS`, 30 checks (the record included) |
| whole sign-off of `meltwater`, `--release` | `SIGNOFF PASS`, 31 checks, DRC with the latch-up rules |
| SRAM clock lead, flat timing, current density, power window, each with its bad inputs | pass |
| `make handoff`, the hand-off SDC check and the map check with their bad inputs | pass |
| scan shift and four-state reset of both final netlists | failed: the simulation file list lacked the package that the SRAM model logs its writes into, and two bad netlists of the scan shift check named a clock net and a chain tail that the 344-row layout no longer has |

Both faults are fixed in the build and the test inputs, and the simulations
then passed on the same netlists (4 and 18 chains, 9 and 11 outputs known,
every bad netlist failing). Nothing stands in `signoff/pending`; the known
limitations are listed under "Not checked, or only in part" below.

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
hand-off constraints.

Open: nothing stands in `signoff/pending`. Release 1.0 (its clean run and the
`v1.0` tag) is still to be made.

Not checked, or only in part:

* Flat timing and the sign-off timing apply no crosstalk.
* Power leaves out glitches (no cell delays in the workload's simulation).
* The top's static drop, 0.915% at 1.0 times peak, is close to its 0.96%
  share. The worst spot is at the west end of the strip, where the AHB-Lite
  logic and its boundary-scan cells sit, one row segment from the nearest
  supply (runs/ir_maps.rst).
* The partition's setup margin came back on one placement, with no second
  seed tried (runs/outline_trial.rst).
* Three mutant survivors at the top (a clock gate's test enable inverted, an
  end-code term for a length no end code has, a register that is never
  reset) are equal by reasoning, and their equivalence proofs gave no answer
  within their time (runs/mutant_survivors.rst).
* The boundary-scan capture of pins that change at the capture edge is left
  undefined, as IEEE 1149.1 allows; sign-off lists those crossings as
  "other", which it does not verify.
* The stricter antenna deck is a one-off run on the top's GDS, not a step of
  `make signoff`.
* The IDCODE manufacturer field is left 0 for the integrator.
* The flow's synthesis, placement, clock trees and repairs, and the top's
  own timing views, time the cells with the kit's Liberty (revision 0.1.4);
  sign-off, the partition's timing views and flat timing use the flow
  platform's copy (revision 0.1.3), which reads the partition's worst path
  0.27 ns faster.
* The strip's first row cut, at x = 478 um, falls under a TopMetal1 strap,
  which then has no via to the rails (runs/top_latchup.rst); it probably
  adds to the drop at the west end of the strip.
* Equivalence runs with unknown values in the RTL as don't-cares and without
  the rule that pairs registers by reset value (tools/README.rst).
