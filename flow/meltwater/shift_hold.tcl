# Hold in scan shift, where tck clocks the core, fabric and TAP trees alike:
# the crossings between them, which the functional constraints leave
# without a hold check, become paths of one clock.
set flow_dir flow/meltwater
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
set ::clock_tree_built 1

# One corner a session, slow and then fast, as sign-off times them. The
# constraints count every port from the register nearest the test clock's
# mean arrival, which differs by corner and with the wires. In one session
# with both corners and no wires the choice was another register, 1.0 ns
# early at the slow corner, and the repair put 1.4 ns of delay cells on the
# readout_ready and lane inputs, which cost their functional setup 0.7 ns
# (run record "Top timing of the 125 MHz speed grade"). The vias take the kit's resistance, as in the
# extraction that sign-off reads, or the core tree read 0.13 ns early at the
# fast corner.
set corner $::env(SHIFT_CORNER)
proc read_timing_libraries {} {
  global kit corner
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  define_corners $corner
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $::env([string toupper "PARTITION_${corner}_LIB"])
  set_dont_use $::dont_use_cells
}
if {$corner eq "slow"} {
  load_stage $::env(STAGE)
} else {
  load_stage $::env(STAGE)_shift_slow
}
source flow/common/cut_resistance.tcl
source $::env(SHARE_REPAIR)
skip_noise_cures

if {$::env(STAGE) eq "cts"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$::env(STAGE)_shift_$corner.spef
  read_spef $results/$::env(STAGE)_shift_$corner.spef
}
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
set_propagated_clock [all_clocks]

# the boundary-scan paths at the ports stay as they are
source flow/meltwater/scan_port_paths.tcl
find_scan_port_paths
if {$::env(STAGE) eq "cts" && $corner eq "slow"} {
  split_scan_port_nets
}
keep_scan_port_paths

if {$::env(STAGE) eq "cts"} {
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement $max_displacement
  check_placement
} else {
  # Both passes aim at the hold goal of 0.09 ns plus sign-off's largest
  # shortfall against these sessions, 0.022 ns, rounded up. The repair can't
  # delay a kept capture and would stop there, so those hold checks wait for
  # a second round, in which only the net into each capture flop is free, to
  # spare its setup in the functional mode.
  # Both rounds use buffers. A delay cell that the first round put on
  # ahb_hrdata[18]'s port buffer drove 117 fF in 0.71 ns at the slow corner
  # and left the TAP's EXTEST path to that port +0.218 ns in scan shift.
  set hold_margin 0.115
  set wire_share [dict get {slow 0.12 fast 0.0} $corner]
  set_false_path -hold -to $::scan_port_captures
  set delay_cells [get_lib_cells sg13g2_dlygate*]
  set_dont_use $delay_cells
  repair_on_extracted_wires_with_share 0.0 $hold_margin $wire_share -skip_design
  unset_dont_use $delay_cells
  unset_path_exceptions -hold -to $::scan_port_captures
  foreach capture $::scan_port_captures {
    unset_dont_touch [get_nets -of_objects $capture]
  }

  # Hold delay on a capture costs its functional setup at the slow corner
  # about 2.5 times over, and those paths have only a few tenths of a ns, so
  # buffers are used, whose steps are finer than the delay cells'. At 0.14 ns
  # with delay cells it gave lane2_data[21]'s capture a sg13g2_dlygate4sd1_1
  # (0.385 ns slow), which left +0.070 ns of functional setup. At 0.12 ns,
  # readout_ready's capture, read here just under the aim, took a buffer that
  # left it +0.023 ns.
  set_dont_use $delay_cells
  repair_on_extracted_wires_with_share 0.0 $hold_margin $wire_share -skip_design
  unset_dont_use $delay_cells
}
report_worst_slack -min
report_worst_slack -max

release_scan_port_paths
if {$corner eq "slow"} {
  save_stage $::env(STAGE)_shift_slow
} else {
  save_stage $::env(STAGE)_shift
}
