# Hold in scan shift, where tck clocks the core, fabric and TAP trees alike:
# the crossings between them, which the functional constraints leave
# without a hold check, become paths of one clock.
set flow_dir [file dirname [info script]]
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
  repair_routed_timing -skip_design -setup_margin 0.0 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
report_worst_slack -min
save_stage $::env(STAGE)_shift
