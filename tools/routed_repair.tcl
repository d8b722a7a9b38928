# Repair on extracted wires with the router's own command, which extracts the
# routed nets, repairs, and routes what it changed. The flow's stages call
# repair_on_extracted_wires and stay free of the command itself.
proc repair_on_extracted_wires {setup_margin hold_margin args} {
  global platform
  repair_routed_timing {*}$args -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
