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
merge and the JTAG TAP.

![lane_partition routed](runs/partition_route.png)

*`lane_partition` routed: the four SRAMs in two facing pairs against the east
edge, the front end below bank 0, every port on the south edge, and the
TopMetal1 straps that are its supply pins.*

**Status: not signed off.** `lane_partition` signs off (`SIGNOFF PASS`).
`meltwater` passes 29 checks of its whole sign-off, and its DRC stopped at
sign-off's time-out in the latch-up rules, so it stands in `signoff/pending`
(see "Closed and open"). The figures below come from commit `650261c`: its `make signoff` in a
clean checkout rebuilt both levels to the same DEF files, byte for byte, as
the build that the top's sign-off and the project's checks ran on. The RTL
is frozen at commit `ab5091e` (see "RTL freeze").

## Targets and results

The last column names what measured each figure: a check of the `signoff`
command, a testbench run, a project check (`make` target) or a run record in
`runs/`.

| Target | Limit | `lane_partition` | `meltwater` | Run |
|---|---|---|---|---|
| Setup slack, slow corner, 5% OCV, both modes | at least 0 | func +0.298 ns, shift +7.86 ns | func +1.562 ns, shift +3.19 ns | sign-off slack |
| Hold slack, every corner, both modes | at least 0 | +0.097 ns (fast) | +0.089 ns (fast, shift) | sign-off slack |
| Setup and hold, flat across the hierarchy | at least 0 | | setup +0.322 ns (func slow), hold +0.078 ns (func fast); shift +2.949 / +0.083 ns | `make flat-timing`, runs/meltwater_route.rst |
| Clock slew at registers, typical | at most 150 ps | 80 ps | 76 ps | sign-off clocks |
| Static IR drop at 1.0 x peak (2% at 1.25 x, shared) | 0.64% partition, 0.96% top | 0.034% | 0.68% (VDD and VSS) | sign-off ir |
| Strap and via current density at 1.25 x peak | under 70% of the DC limit | 21.9% | 28.8% | `make current-density` |
| Peak power window | heavier of accumulation and March B | accumulation: 50.5 mW (March B 19.3 mW) | accumulation: 208.0 mW (March B 82.9 mW) | `make power-window`, runs/power_window.rst |
| DRC, LVS, antennas, routing | no marker | clean | LVS, antennas and routing clean; DRC: main deck and five of six parts of the extra rules clean, the latch-up part timed out after 180 minutes | sign-off drc, lvs, antenna, routing |
| March B on every bank, TAP access, final netlist | pass | pass, with planted SRAM faults found | pass | sign-off gatesim (`test=bist`, `bist_fault`, `tap`) |
| Scan shift through every chain, final netlist | every chain gives the pattern back | 4 chains of 539 | 16 x 539, 706, 108 | `make scan-shift` |
| No control output unknown after reset, four-state | none | 9 outputs known | 10 outputs known | `make reset-x` |
| SRAM clock lead, slow corner | 0.3 to 0.8 ns | 0.49 to 0.59 ns (0.18 to 0.22 ns fast) | | `make sram-clock-lead` |
| Throughput, evenly spread frames | at least 15,500 hits per 1,000 cycles | | 15,917 | `test=workload` |
| Hit landing without conflicts | within 18 core cycles | | 15 sustained, 17 dense word, 16 conflict-free random | `test=workload`, `latency`, `random` |
| Cells | 32,000 partition, 24,000 top (twice the estimates) | 15,521 | 3,486 of its own | sign-off size |
| Utilization at the floorplan | 52% planned, 50 to 54% held | 50.5% | strip 11.0% | runs/outline_trial.rst |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Testbench mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | 27 of 30, 17 of 20 | sign-off mutants |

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
inputs. Everything but the top's DRC takes about an hour on 15 cores; that
DRC runs past its 180-minute time-out (see "Closed and open").

The build needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 process kit at `$PDK_ROOT`, OpenROAD and OpenSTA for pictures and the
project's timing scripts, KLayout for the GDS, and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` is signed off. Open items stand
in `signoff/pending` and `tb/pending`.

## Hand-off views

| View | File after `make signoff` |
|---|---|
| GDS | `build/lane_partition/final/final.gds`, `build/meltwater/final/final.gds` (the partitions drawn in) |
| netlist | `build/*/final/final.v` |
| parasitics | `build/*/final/final.spef` (nominal extraction) |
| abstract | `build/meltwater/views/meltwater.lef`, `build/lane_partition/views/lane_partition.lef` |
| timing | `build/meltwater/views/meltwater_{slow,typ,fast}.lib` and the partition's, each corner written in a session of its own |
| constraints | `constraints/{lane_partition,meltwater}_{func,shift}.sdc` |
| IR drop and current maps | `build/signoff/*/ir/{VDD,VSS}.{voltage,current}.csv` and `build/current_density/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference model, generated and hand-written test inputs and bad inputs |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks: utilization and floorplan, scan chains, SRAM clock lead, flat timing, current density, power window |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table, the sign-off figures and the record of each run that decided something |

## RTL freeze

The RTL is frozen at commit `ab5091e`, and both outlines are fixed:
`lane_partition` at 909.6 x 1,330.56 um and `meltwater` at 3,798.24 x
1,519.30 um (Specification, section Floorplan). A later RTL change needs a
reason from a report, a review or a failing test, and is listed here.

## Closed and open

Closed: the specification and the design review table; the RTL of every
unit of the plan at full size, frozen; the testbench with its reference model,
reaching every line and branch; constraints of both levels and modes; both
levels from synthesis through scan, floorplan, grid, placement, clock trees
(with each SRAM's early branch at the partition, and the top's trees balanced
for scan shift), routing and extraction to GDS and their hand-off views; the
whole sign-off of `lane_partition`; flat timing, the SRAM clock lead, current
density, the power window, the scan shift and four-state reset simulations of
both final netlists.

Open: the DRC of `meltwater`, listed in `signoff/pending`. Because the top has
fewer than 10,000 cells of its own, sign-off runs the kit's extra rules on it,
and the latch-up rules among them (LU.c, LU.c1) run flat over the whole die
with its sixteen SRAMs, on one core. They had not finished when sign-off's
time-out of 180 minutes (patience 3) ended the check. The main deck and the
other five parts of the extra rules finished on the top with no marker, the
partition's GDS passes DRC on its own, and the top's router check, LVS and
antenna check are clean. A longer patience, in a run started early enough to
finish, is the next step. Until then the block is not signed off.

Not checked, or only in part:

* Flat timing uses the flow's nominal extraction at every corner (sign-off
  scales it by 1.12 and 0.88) and no crosstalk, and the hand-off SPEF is the
  nominal one.
* Power leaves out glitches (no cell delays in the workload's simulation).
* The partition is tested through the top's testbench only, so two mutants at
  its own ports that the top hides (a readout engine's done stuck at 1 in one
  partition, a reset synchronizer's second stage without reset) survive; five
  other survivors are argued equivalent in runs/ and the design review.
* The stricter antenna deck that counts only diodes, which sign-off does not
  run, was not run on the top's GDS; the top puts a diode at every partition
  input instead.
* The TAP has no boundary-scan register and no `tdo` enable, so it is not
  fully IEEE 1149.1 compliant, and the IDCODE manufacturer field is left 0
  for the integrator.
* The partition's grid has Metal5 straps over its SRAMs only. Over the
  standard cells they would run beside the rails and only tie TopMetal1
  straps together, and pdngen left rows unjoined when they were tried.
* Equivalence runs with unknown values in the RTL as don't-cares and without
  the rule that pairs registers by reset value (tools/README.rst).
