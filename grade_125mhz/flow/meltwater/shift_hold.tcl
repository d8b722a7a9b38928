# Hold in scan shift, where tck clocks the core, fabric and TAP trees alike:
# the crossings between them, which the functional constraints leave
# without a hold check, become paths of one clock.
set flow_dir flow/meltwater
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)
set_propagated_clock [all_clocks]

if {$::env(STAGE) eq "cts"} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement $max_displacement
  check_placement
} else {
  # Sign-off reads the fast corner with 0.88 times the extracted capacitance,
  # and the grade's goal is +0.09 ns of hold, so the routed repair holds
  # 0.17 ns, as the library update's ECO did in scan shift.
  source $::env(SHARE_REPAIR)
  repair_on_extracted_wires_with_share 0.0 0.17 0.0 -skip_design
}
report_worst_slack -min
save_stage $::env(STAGE)_shift
