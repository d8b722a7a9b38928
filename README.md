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

![lane_partition placed](runs/clock_gates.png)

*`lane_partition` after placement: the four SRAMs in two facing pairs against
the east edge, the front end below bank 0, every port on the south edge.*

**Status: not signed off.** Both levels are synthesized at full size and
placed on their designed floorplans. Clock trees, routing, GDS and the whole
sign-off run are not done yet, so hold, IR drop, current density, DRC and LVS
are not measured. The figures below come from commit `f6dde74`, with the
build folders that `make ci`, `make views-early` and `make top-place` leave.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, `lane_partition`, slow corner, placed | at least -0.43 ns at placement, 0 at sign-off | +0.25 ns at placement (scan flops, clock gates, 5% derates, 0.25 ns uncertainty, ideal clocks) | runs/clock_gates.rst |
| Setup slack, `meltwater`, slow corner, placed | at least -0.43 ns at placement, 0 at sign-off | +0.52 ns at placement, with early views of the placed partition | runs/meltwater_place.rst |
| Setup and hold in both modes, slow and fast | met at sign-off | not measured: no clock tree yet | open |
| Throughput, evenly spread frames | at least 15,500 hits per 1,000 cycles | 15,917 | testbench run `test=workload` |
| Hit landing without conflicts | within 18 core cycles | 15 (sustained), 17 (dense word), 16 (conflict-free random) | testbench runs `workload`, `latency`, `random` |
| Static IR drop at 1.25 times peak | 0.96% top, 0.64% partition | not measured; top grid estimate 0.85% (VSS) | runs/meltwater_grid.rst (estimate) |
| Strap and via current density at 1.25 times peak | under 70% of the DC limit | not measured | open |
| March B on every bank, TAP access, final netlist | pass | RTL only: pass, and planted faults are found; final netlist not simulated | testbench runs `bist`, `bist_fault`, `tap` |
| Partition size | 16,000 cells planned (32,000 limit) | 15,525 cells at `DECODE_WIDTH` = 4 | runs/synthesis_widths.rst |
| Partition utilization at start | 52% | 50.5% at the floorplan, 54.5% placed | `make check-floorplan`, runs/bank_channels.rst |
| Testbench mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | `make ci` (sign-off mutants) |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-check, the sign-off command's lock, design
and testbench checks on both levels with mutants at the top, the partition's
flow through global placement with the flow's own
checks, equivalence of the placed netlist with the RTL, the early sign-off of
both levels, and the floorplan and scan checks, each of which is also run on a
bad input that it must reject. Other targets: `make synth`, `make floorplan`,
`make place` (partition), `make top-place` (top), `make widths` (the decode
width trials) and `make image`.

The build needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 process kit at `$PDK_ROOT`, OpenROAD for pictures, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` is signed off.
Open items stand in `signoff/pending` and `tb/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated and hand-written test inputs |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan and placement scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own utilization and floorplan checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and the record of each run that decided something |

## Closed and open

Closed: the specification and the design review table; the RTL of every unit
of the plan at full size; the testbench with its reference model; constraints
of both levels and modes; synthesis, floorplan, grid, scan flop swap, placement
and scan stitching of both levels; placed setup slack within 5% of the period
at both levels.

Open: clock trees (with the early SRAM clock branch), routing, GDS and the
hand-off views; hold, including the capture paths between the clock trees in
the `shift` mode; the whole sign-off run of each level; IR drop and current
density; the power window choice; the scan shift simulation; the four-state
reset simulation of the final netlist; flat timing across the hierarchy;
coverage, which joins CI at RTL freeze; RTL freeze itself. A routed trial
copy of the partition missed setup by 1.10 ns at a clock gate's enable, and
with the gates moved to their registers a trial tree on the placement still
reads -0.42 ns (runs/clock_gates.rst), which the clock tree stage must close. Every check
that CI runs passes, so no item is pending yet.
