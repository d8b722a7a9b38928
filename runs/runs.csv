run,rtl_cells,stage,wns_ns,tns_ns,wns_aimed_ns,tns_aimed_ns,hold_ns,overflow,drc,cell_area_um2,record
synth-w3,15000,synthesis,0.08 (estimate),,,,,,,221467,synthesis_widths.rst
synth-w4,16615,synthesis,0.08 (estimate),,,,,,,237167,synthesis_widths.rst
synth-w5,19413,synthesis,0.05 (estimate),,,,,,,264792,synthesis_widths.rst
place-first,16615,global placement,0.31,0.00,-1.86,-70.9,not timed (ideal clocks),not routed,,,first_placement.rst
place-density-0.75,16708,global placement,0.43,0.00,-1.50,-78.1,not timed (ideal clocks),not routed,,,first_placement.rst
place-density-0.85,16708,global placement,0.54,0.00,-1.53,-90.1,not timed (ideal clocks),not routed,,,first_placement.rst
route-try-1,16708,global route failed (GRT-0116),,,,,,8% of the die over; 809 nets cross a 492-track edge,,,front_end_region.rst
region-five-modules,16802,detailed placement failed (DPL-0036),,,,,,,,368111,front_end_region.rst
region-three-modules,16802,global placement,-2.12,-11.9,-8.52,-1106.2,not timed (ideal clocks),not routed,,,front_end_region.rst
compare-A-no-region,16802,global route,0.45 (-0.09 routed),0.00,-1.50,-70.0,not timed (ideal clocks),10% of the die over 115% (peak 203%),,319354,front_end_region.rst
compare-B-front-end,16802,global route,0.38 (0.15 routed),0.00,-1.64,-86.4,not timed (ideal clocks),over adjusted capacity only,,312850,front_end_region.rst
compare-C-kept-borders,16941,global placement,-1.10,-19.7,-5.69,-583.4,not timed (ideal clocks),not routed,,,front_end_region.rst
compare-N-no-region,15486,global route,0.29 (-0.09 routed),0.00,-1.92,-105.7,not timed (ideal clocks),10% of the die over 115% (peak 203%),,308154,front_end_region.rst
compare-F-front-end,15486,global route,0.77 (0.24 routed),0.00,-1.00,-41.3,not timed (ideal clocks),over adjusted capacity only,,305144,front_end_region.rst
compare-R-channels,15486,global route,1.01 (0.88 routed),0.00,-0.95,-45.3,not timed (ideal clocks),16% of the die over 115% (peak 228%),,302192,front_end_region.rst
compare-P-port-registers,15486,global route,0.78 (-1.59 routed),0.00,-3.06,-53.6,not timed (ideal clocks),8% of the die over 115% (peak 204%),,,front_end_region.rst
place-front-end,15525,global placement,0.62 (0.05 routed),0.00,-0.91,-59.6,not timed (ideal clocks),over adjusted capacity only,,304825,front_end_region.rst
pins-swapped,15525,global route,0.60 (-0.67 routed),0.00,-2.50,-247.3,not timed (ideal clocks),17% of the die over 115% (peak 208%),,,front_end_region.rst
top-grid-abstract,3368,power grid,,,,,,,,,meltwater_grid.rst
top-place-no-repair,3368,detailed placement (scratch partition view),-0.79,-1.75,,,not timed (ideal clocks),not routed,,,meltwater_place.rst
top-place-repair,3368,detailed placement (scratch partition view),0.24,0.00,,,not timed (ideal clocks),not routed,,,meltwater_place.rst
top-place-pipeline-regions,3368,detailed placement (scratch partition view),0.26,0.00,,,not timed (ideal clocks),not routed,,91174,meltwater_place.rst
top-place-make,3361,detailed placement (partition paths not timed),2.45,0.00,,,not timed (ideal clocks),not routed,,81160,meltwater_place.rst
top-grid-margin-pairs,3361,detailed placement (scratch partition view),0.91,0.00,,,not timed (ideal clocks),not routed,,,meltwater_grid.rst
read-registers-at-pins,15525,global placement,0.43 (-1.87 routed; reset tree of buf_1 cells),0.00,-1.97,-63.6,not timed (ideal clocks),5% of the die over 115% (peak 135%),,,bank_read_registers.rst
route-calibration,16802,detailed route (scratch copy),0.229 (sign-off),0.00,-2.48,-299,-0.19 (no hold repair),0,0,343560,signoff_calibration.rst
place-plain-repair,15525,global placement,0.18 (-0.11 routed),0.00,,,not timed (ideal clocks),6% of the die over 115% (peak 134%),,281989,signoff_calibration.rst
bist-pins-west,15525,global route,0.32 (0.10 routed),0.00,,,not timed (ideal clocks),over adjusted capacity only,,281579,bist_status_pins.rst
route-calibration-2,15525,detailed route (scratch copy of the current floorplan),-1.10 (sign-off; clock gate enable behind an unbuffered gated branch),-20.9,,,-1.33 (no hold repair),0,0,,signoff_calibration.rst
clock-gates-at-registers,15525,global placement (trial tree -0.42),0.25 (-0.18 routed),0.00,,,not timed (ideal clocks),over adjusted capacity only,,281579,clock_gates.rst
top-place-current-view,3499,detailed placement (scratch partition view),0.52,0.00,,,not timed (ideal clocks),not routed,,92019,meltwater_place.rst
top-place-current-make,3499,detailed placement (partition paths not timed),2.12,0.00,,,not timed (ideal clocks),not routed,,81568,meltwater_place.rst
bank-channels,15525,global placement (measure of run clock-gates-at-registers),0.25,0.00,,,not timed (ideal clocks),over adjusted capacity only,,281579,bank_channels.rst
top-place-early-views,3499,detailed placement (early views of the placed partition),0.52,0.00,,,not timed (ideal clocks),not routed,,,meltwater_place.rst
partition-cts-region-kept,15525,clock tree (trial),-0.37 (before repair),,,,-1.08 (before repair),not routed,,,partition_route.rst
partition-cts-region-deleted,15525,clock tree (trial),0.13 (before repair),,,,not repaired,not routed,,,partition_route.rst
signoff-partition-1,15521,whole sign-off (GDS on wrong layers),0.32 (sign-off),0.00,,,0.08,0,425152 shapes missing from the GDS,297440,partition_route.rst
signoff-partition-2,15521,whole sign-off,0.28 (sign-off),0.00,,,0.11,0,0,297400,partition_route.rst
signoff-partition-3,15521,whole sign-off (SIGNOFF PASS),0.30 (sign-off),0.00,,,0.10,0,0,298810,partition_route.rst
outline-344-rows,15521,final layout (scratch copy),0.08 (extracted),0.00,,,0.07,0,0,,outline_trial.rst
top-route-1,3486,final layout,-1.03 (extracted),-5.93,,,0.16,0,0,,meltwater_route.rst
top-route-2,3486,final layout,0.29 (extracted),0.00,,,0.09,0,4 (TopMetal2 shorts),,meltwater_route.rst
top-route-3,3486,whole sign-off (scratch copy),,,,,-3.85 (shift),0,,,meltwater_route.rst
flat-timing-1,65570,flat timing,-0.55 (func slow),,,,,,,,meltwater_route.rst
flat-timing-2,65570,flat timing,0.32 (func slow),,,,-2.51 (shift slow),,,,meltwater_route.rst
flat-timing-3,65570,flat timing,-0.59 (func slow),,,,-0.18 (shift fast),,,,meltwater_route.rst
flat-timing-4,65570,flat timing,0.32 (func slow),0.00,,,0.08 (func fast),,,,meltwater_route.rst
flat-timing-5,65570,flat timing (each corner its own extraction),0.023 (func slow),0.00,,,0.065 (shift fast),,,,meltwater_route.rst
power-window,65570,sign-off power over both windows,,,,,,,,,power_window.rst
top-route-4,3486,whole sign-off (29 checks pass; DRC time-out after 180 minutes),1.56 (sign-off),0.00,,,0.089,0,no marker in the finished parts,95581,meltwater_route.rst
partition-344-1,15521,routed and ECO (344 rows),-0.007 (sign-off),,0.076 (flow),,0.072 (flow),0,,,outline_trial.rst
partition-344-clones,15521,routed and ECO (clock gates cloned),0.052 (flow),0.00,,,0.067 (flow),0,,,outline_trial.rst
partition-344-2,15521,whole sign-off (SIGNOFF PASS),0.217 (sign-off),0.00,0.212 (flow),,0.111,0,0,293120,outline_trial.rst
top-drc-segmented,5259,sign-off DRC with strip rows cut to 474.7 um,,,,,,,0 (latch-up part 1173 s),,top_latchup.rst
top-whole-5,5259,whole sign-off (SIGNOFF PASS),0.253 (sign-off),0.00,0.442 (flow),,0.041,0,0,131762,top_latchup.rst
flat-timing-6,64466,flat timing (release candidate),0.104 (func slow),0.00,,,0.043 (shift fast),,,,meltwater_route.rst
partition-drc-extra,15521,sign-off DRC with the kit's extra rules (862 rules),,,,,,,0 (659 s),,partition_extra_rules.rst
top-strap-cuts-1,5259,whole sign-off with cuts between straps (stopped: 2 load pins over at slow),0.297 (sign-off),0.00,0.418 (flow),,0.105,0,,,strip_cuts.rst
partition-whole-7,15521,whole sign-off with extra rules (SIGNOFF PASS),0.217 (sign-off),0.00,,,0.111,0,0,293120,partition_extra_rules.rst
top-whole-7,5259,whole sign-off with cuts between straps and tightened load limits (SIGNOFF PASS),0.297 (sign-off),0.00,0.418 (flow),,0.105,0,0,132484,strip_cuts.rst
library-update-1,64466,timing with Liberty 0.1.4 on the final layouts (no layout change),-0.067 (partition func slow; 0.104 with 0.1.3),0.00,,,0.021 (top shift fast),,,,library_update.rst
strict-antenna-top-2,5259,stricter antenna deck on the final top GDS (one-off),,,,,,,0 (12 min),,strict_antenna.rst
release-1.0,64466,clean make signoff of 8caf2fd with --release (16 of 16 steps; SIGNOFF PASS at both levels),0.217 partition / 0.297 top (sign-off),0.00,,,0.111 / 0.105,0,0,,doc/releases.rst (Release 1.0)
library-update-2,64466,timing with Liberty 0.1.4 on release 1.0's layouts with the parasitics read before the constraints (no layout change),-0.067 (partition func slow; 0.104 with 0.1.3),0.00,,,0.090 (top shift fast),,,,library_update.rst
partition-lu-before,15521,sign-off slack with Liberty 0.1.4 on release 1.0's partition (before the ECO),0.046 (sign-off),0.00,,,0.093,,,293120,library_update_eco.rst
top-lu-before,5259,sign-off slack with Liberty 0.1.4 on release 1.0's top and 0.1.4 views of its partition (partition minimum period -0.074 ns),0.260 (sign-off),0.00,,,0.094,,,132484,library_update_eco.rst
partition-eco-1,15521,ECO with every cell free (31 cells of release 1.0 moved; frozen placement failed),0.198 (sign-off),0.00,0.436 (flow),,0.110,,,,library_update_eco.rst
partition-eco-2,15521,ECO with every cell of release 1.0 locked (margin 0.40 ns),0.159 (sign-off),0.00,0.345 (flow),,0.109,,,,library_update_eco.rst
partition-eco-3,15521,ECO with cells locked (two passes at 0.45 ns),0.177 (sign-off),0.00,0.402 (flow),,0.109,,,,library_update_eco.rst
partition-eco-4,15521,ECO with cells locked and 12% on the wires (not run through sign-off),,,0.034 (flow with 12%),,0.120 (flow),,,,library_update_eco.rst
partition-eco-5,15521,ECO with the repaired paths' logic free and 12% on the wires (54 cells moved),0.352 (sign-off),0.00,0.502 (flow),,0.110,,,294626,library_update_eco.rst
top-eco-1,5259,ECO functional then scan shift (hold margin 0.12 ns),0.287 (sign-off),0.00,,,0.091,,,,library_update_eco.rst
top-eco-2,5259,ECO functional then scan shift (hold margin 0.15 ns),0.287 (sign-off),0.00,,,0.091,,,,library_update_eco.rst
top-eco-3,5259,ECO functional then scan shift (hold margin 0.20 ns),0.132 (sign-off),0.00,,,0.143,,,,library_update_eco.rst
top-eco-4,5259,ECO functional then scan shift (hold margins 0.12 and 0.17 ns),0.166 (sign-off),0.00,,,0.109,,,,library_update_eco.rst
top-eco-5,5259,ECO scan shift then functional (hold margins 0.17 and 0.12 ns),0.282 (sign-off),0.00,,,0.109,,,,library_update_eco.rst
partition-whole-lu,15521,whole sign-off of the library update (SIGNOFF PASS),0.352 (sign-off),0.00,,,0.110,0,0,294626,library_update_eco.rst
top-whole-lu,5259,whole sign-off of the library update (SIGNOFF PASS),0.282 (sign-off),0.00,,,0.109,0,0,135694,library_update_eco.rst
strict-antenna-top-3,5259,stricter antenna deck on release 1.1's top GDS (one-off),,,,,,,0 (16 min),,strict_antenna.rst
release-1.1,64466,clean make signoff of 4ab6a15 with --release (16 of 16 steps; SIGNOFF PASS at both library update configurations),0.352 partition / 0.282 top (sign-off),0.00,,,0.110 / 0.109,0,0,,doc/releases.rst (Release 1.1)
grade-part-place-1,15521,placement of release 1.1's RTL at 8.0 ns with the table gate's lead modelled at 1.0 ns,-1.517 (table enable -1.303),,,,,,,,grade_125mhz_carry_loop.rst
grade-part-place-2,15595,placement with the 40 split table gates modelled at 0.45 ns,+0.068 (table enable),,,,,,,,grade_125mhz_carry_loop.rst
grade-part-signoff-1,15595,partition sign-off (slack) with the tree builder balancing the 40 gates and the release's ECO settings,0.072 (sign-off),,,,0.057,,,,grade_125mhz_carry_loop.rst
grade-part-signoff-2,15595,partition sign-off (slack) with the tree builder balancing the gates and the grade's ECO settings,0.342 (sign-off),,,,0.123,,,,grade_125mhz_carry_loop.rst
grade-part-signoff-3,15595,partition sign-off (slack) with the gates on their own branch (26a71e9),0.267 (sign-off),,,,0.133,,,,grade_125mhz_carry_loop.rst
grade-part-signoff-4,15595,partition sign-off (slack) with the table in a packed array (ccc02fe); SRAM leads of banks 2 and 3 at 0.586 and 0.589 ns,0.279 (sign-off),,,,0.120,,,,grade_125mhz_sram_lead.rst
grade-part-signoff-5,15595,partition sign-off (slack) with banks 2 and 3 on the root's own tap (3352541); their branch nets unextracted (a cell and a net of one name); not a figure of the layout,0.143 (sign-off),,,,0.110,,,,grade_125mhz_sram_lead.rst
grade-part-whole,15595,whole sign-off of the grade's partition with the branch nets renamed (d978428; SIGNOFF PASS; SRAM leads of banks 2 and 3 0.314 and 0.315 ns),0.366 (sign-off),0.00,,,0.110,0,0,306610,grade_125mhz_sram_lead.rst
grade-top-signoff-1,5273,top sign-off (slack) with release 1.1's ECO and scan-shift stages (26a71e9),-0.442 (sign-off),,,,0.023,,,,grade_125mhz_top.rst
grade-top-signoff-2,5273,top sign-off (slack) with the scan-shift repair on the fast corner alone (not committed),-0.439 (sign-off; -0.777 scan-shift outputs),,,,0.024,,,,grade_125mhz_top.rst
grade-top-signoff-3,5273,top sign-off (slack) with both stages one corner a session and the boundary-scan port paths kept (c1a7092),0.256 (sign-off),,,,0.108,,,,grade_125mhz_top.rst
grade-top-signoff-4,5273,top sign-off (slack) on the partition with its new SRAM branches (3352541),0.127 (sign-off),,,,0.084,,,,grade_125mhz_top.rst
grade-top-signoff-5,5273,top sign-off (slack) with the captures held at 0.14 ns (e0e6657),0.127 (sign-off),,,,0.112,,,,grade_125mhz_top.rst
grade-grid-release,5273,power grid: release 1.1's grid on the grade's top (sign-off power and IR; VDD 1.002% FAIL; VSS 0.726% at 225.6 mW),,,,,,,,,grade_125mhz_grid.rst
grade-grid-bridges,5273,power grid: VDD bridges over the strip's top edge (sign-off power and IR; VDD 0.722%; VSS 0.726% at 225.6 mW; worst density 42.6%),,,,,,,unchecked (DRC run unfinished),,grade_125mhz_grid.rst
grade-flat-1,67653,flat timing of the grade (161023e),0.052 (func slow; goal 0.10),,,,0.141,,,,grade_125mhz_sram_lead.rst
grade-part-lead-1,15595,partition build with the SRAM branches chosen again with all in place from sg13g2_buf_2 up (not committed; leads of banks 2 and 3 0.629 and 0.632 ns),,,,,,,,,grade_125mhz_sram_lead.rst
grade-part-lead-2,15595,partition build with banks 2 and 3 straight on the root's tap and aimed 0.05 ns later (not committed; leads 0.809 and 0.820 ns FAIL),,,,,,,,,grade_125mhz_sram_lead.rst
grade-part-lead-3,15595,partition build with a sg13g2_buf_8 stage and branch buffers aimed 0.04 ns later (not committed; leads 0.738 and 0.737 ns),,,,,,,,,grade_125mhz_sram_lead.rst
grade-part-signoff-6,15595,partition sign-off (slack) with the SRAM branches from sg13g2_buf_4 up and the root's tap through a stage (7ad7008; leads 0.710 0.692 0.668 0.669 ns),0.315 (sign-off),,,,0.120,,,,grade_125mhz_sram_lead.rst
grade-top-signoff-6,5273,top sign-off (slack) on the partition of 7ad7008 with the captures' second round at 0.14 ns and delay cells,0.022 (sign-off; goal 0.10),,,,0.119,,,,grade_125mhz_top.rst
grade-top-signoff-7,5273,top sign-off (slack) with the captures' second round at 0.12 ns and buffers only (c1ca70d),0.138 (sign-off),,,,0.102,,,,grade_125mhz_top.rst
release-1.2-try-1,15595 partition / 5262 top,clean make grade-signoff of c1ca70d with --release (16 of 18 steps; top record check and the SRAM clock lead's bad input failed),0.315 partition / 0.138 top (sign-off),0.00,,,0.120 / 0.102,0,0,,doc/releases.rst (Release 1.2)
release-1.2-try-2,15595 partition / 5262 top,clean make grade-signoff of e1dd33a with --release (stopped by a machine shutdown after the partition's sign-off and extra-rule DRC had passed),0.315 partition (sign-off),0.00,,,0.120,,0 (partition),,doc/releases.rst (Release 1.2)
release-1.2,15595 partition / 5262 top,clean make grade-signoff of 75bf5c3 with --release (18 of 18 steps; SIGNOFF PASS at both levels of the grade; 76 min),0.315 partition / 0.138 top (sign-off),0.00,,,0.120 / 0.102,0,0,,doc/releases.rst (Release 1.2)
recovery-base,5262 top,release 1.2's top rebuilt from f1486d3 (final DEF d27da7d0); sign-off slack electrical clocks placement power,0.138 (sign-off),,,,0.102,,,206838,grade_125mhz_recovery.rst
recovery-a,5262 top,routed stages without the router's crosstalk cures; sign-off slack electrical clocks placement,0.126 (sign-off),,,,0.103,,,149849,grade_125mhz_recovery.rst
recovery-b,5262 top,a with every fast hold pass at 0.12 ns; readout_ready's capture took a hold buffer,0.023 (sign-off),,,,0.103,,,136570,grade_125mhz_recovery.rst
recovery-c,5262 top,d with placement left without the placer's buffering; the tree's latency at the reference register rose 0.28 ns,0.048 (sign-off),,,,0.093,,,139057,grade_125mhz_recovery.rst
recovery-d,5262 top,a with every fast hold pass at 0.115 ns,0.132 (sign-off),,,,0.098,,,136383,grade_125mhz_recovery.rst
recovery-e,5262 top,d with the 340 nets over 800 um on Metal4 and Metal5; slew miss at u_partition3/scan_mode,0.056 (sign-off),,,,0.103,,,137989,grade_125mhz_recovery.rst
recovery-f,5262 top,d with the slow scan-shift pass at 0.115 ns (commit 7c3a7e9; final DEF 2ae943ed),0.132 (sign-off),,,,0.098,,,135634,grade_125mhz_recovery.rst
release-1.3-try-1,15595 partition / 5262 top,clean make grade-signoff of e07b078 with --release beside the top's 862-rule DRC and continuous integration; the machine ran out of memory and stopped the partition's sign-off,,,,,,,,,doc/releases.rst (Release 1.3)
release-1.3-try-2,15595 partition / 5262 top,clean make grade-signoff of e07b078 with --release (19 of 20 steps; the top's clock-mux bad input for scan shift changed nothing),0.315 partition / 0.132 top (sign-off),0.00,,,0.120 / 0.098,0,0,135634,doc/releases.rst (Release 1.3)
release-1.3,15595 partition / 5262 top,clean make grade-signoff of cf9fd29 with --release (20 of 20 steps; SIGNOFF PASS at both levels; 113 min),0.315 partition / 0.132 top (sign-off),0.00,,,0.120 / 0.098,0,0,135634,doc/releases.rst (Release 1.3)
release-1.4-a,5325 top,top laid out again on the mended RTL with release 1.0's stages (both corners a session); quick sign-off,0.135 func / 0.661 shift (sign-off),,,,-0.107,,,134052,release_1.4.rst
release-1.4-b,5325 top,the stages shared with the grade (one corner a session; slow repair aim 0.15 ns); quick sign-off,0.783 func / 0.615 shift (sign-off),,,,0.102,,,135557,release_1.4.rst
release-1.4-c,5367 top,the same on the slave's second form; --record run,0.197 func / 0.218 shift (sign-off),,,,0.101,,,136720,release_1.4.rst
release-1.4-d,5367 top,slow repair aimed at the setup goal plus 0.05 ns (0.30 ns); quick sign-off,0.669 func / 0.218 shift (sign-off),,,,0.101,,,136750,release_1.4.rst
release-1.4-e,5367 top,buffers only in the routed scan-shift hold repair (commit 55c6f33; final DEF 524049d5); quick sign-off at 4 and 8 threads,0.669 func / 0.275 shift (sign-off),,,,0.101,,,137412,release_1.4.rst
release-1.4-try-1,15521 partition / 5367 top,clean make signoff of db29c24 with --release; stopped in the partition's sign-off once release-1.4-c showed the top under its setup goal,,,,,,,,,doc/releases.rst (Release 1.4)
release-1.4-try-2,15521 partition / 5367 top,clean make signoff of 7809602 with --release; stopped in the build once the shift setup of release-1.4-d was read,,,,,,,,,doc/releases.rst (Release 1.4)
release-1.4-try-3,15521 partition / 5367 top,clean make signoff of 55c6f33 with --release; the partition's record check failed on two bench figures not yet in runs/signoff.csv (bench_readout_cycles and bench_readout_start_latency_cycles) and the run was stopped,,,,,,,,,doc/releases.rst (Release 1.4)
release-1.4,15521 partition / 5367 top,clean make signoff of f33cece with --release (brought to c995065 before the top's run); 16 of 16 steps; SIGNOFF PASS at both levels; 155 min,0.352 partition / 0.275 top (sign-off),0.00,,,0.110 / 0.101,0,0,137412,doc/releases.rst (Release 1.4)
release-1.5-a,5334 top,release 1.4's top stages on the slave's power-up mend (final DEF e5390e9a); quick sign-off; the same final DEF at 4 threads in two checkouts,0.576 func / 0.535 shift (sign-off),,,,0.091,,,137967,release_1.5.rst
release-1.5-try-1,15521 partition / 5334 top,clean make signoff of 93b0b07 with --release (brought to 546943b before the top's run); cut off by a restart of the machine after the top's LVS had passed,,,,,,,,,doc/releases.rst (Release 1.5)
release-1.5,15521 partition / 5334 top,clean make signoff of 413cfba with --release; 16 of 16 steps; SIGNOFF PASS at both levels; 169 min,0.352 partition / 0.535 top (sign-off),0.00,,,0.110 / 0.091,0,0,137967,doc/releases.rst (Release 1.5)
