# Repair on extracted wires, as tools/routed_repair.tcl does, with a share of
# extra wire capacitance near the target. The router keeps ten times the fill
# share as extra capacitance, so a share of wire capacitance is passed as a
# tenth of it.
proc repair_on_extracted_wires_with_share {setup_margin hold_margin wire_capacitance_share args} {
  global platform
  repair_routed_timing {*}$args -setup_margin $setup_margin -hold_margin $hold_margin \
    -fill_share [expr {$wire_capacitance_share / 10.0}] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# the same with a load margin, in percent, on every net that the repair sizes
proc repair_on_extracted_wires_with_load_margin {setup_margin hold_margin wire_capacitance_share load_margin} {
  repair_on_extracted_wires_with_share $setup_margin $hold_margin $wire_capacitance_share \
    -design_args [list -cap_margin $load_margin]
}

# The router also buffers nets into hardened blocks, and wires over them,
# against crosstalk (RSZ-9972), which no limit asks for. These cures took
# 2,149 buffers on the grade's top, so the top's stages leave them out.
proc skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}
