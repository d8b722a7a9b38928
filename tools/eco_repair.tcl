# The library update's ECO on a routed database: sizes and buffers only, no
# cell move that the repair chooses, and the clock tree left as it is. The
# router keeps ten times the fill share as extra wire capacitance near the
# target, so a share of wire capacitance is passed as a tenth of it.
proc repair_eco_on_extracted_wires {setup_margin hold_margin wire_capacitance_share} {
  global platform
  set_opt_config -keep_logic 1
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -fill_share [expr {$wire_capacitance_share / 10.0}] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_cell_moves}
}
