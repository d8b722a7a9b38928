create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: scan muxes select the functional data, clock gates follow
# their enables and the reset synchronizer is in the reset path
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every partition port but the clock, reset and scan controls is registered
# inside, and the top registers the other side, so a boundary path holds one
# clock-to-output, a wire of up to 1.5 mm and a setup time. The top gets 4.0 ns
# of the 8.0 ns period for its register and the wire to the pin, and the
# partition the remaining 4.0 ns, less uncertainty, from the pin to its
# register. The minimum of 0 takes no credit for the top's clock-to-output.
set boundary_inputs [get_ports {lane_data* lane_valid readout_ready cmd_valid cmd_op* cfg_rice_k* cfg_frames* scan_in*}]
set_input_delay {*}$core -max 4.0 $boundary_inputs
set_input_delay {*}$core -min 0.0 $boundary_inputs
set_output_delay {*}$core -max 4.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# reset
# rst_n is asserted asynchronously and reaches only the reset synchronizer in
# this mode, so its recovery is bounded from the pin and hold is not checked.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# table gates
# Until the tree is built, each clock gate of the parser's length table is
# timed as early as the tree will clock it, ahead of the registers that launch
# its enable, so that synthesis and placement see the carry loop as it will be.
# The gated clock is set back to the registers' own arrival. A session that
# reads these constraints again once the tree is built takes both off, since
# a latency on a pin would keep the clock ideal from there on. Sign-off never
# reads them.
set table_gate_lead 0.45
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$tree_built || [info exists ::table_gate_latency]} {
  foreach pattern {u_parser.*u_table_gate.u_cell u_parser/*u_table_gate/u_cell} {
    set table_gates [get_cells -quiet $pattern]
    if {[llength $table_gates]} break
  }
  set table_gate_pins [get_pins -of_objects $table_gates -filter "name == CLK || name == GCLK"]
}
if {!$tree_built} {
  set_clock_latency -$table_gate_lead [get_pins -of_objects $table_gates -filter "name == CLK"]
  set_clock_latency 0.0 [get_pins -of_objects $table_gates -filter "name == GCLK"]
  set ::table_gate_latency 1
} elseif {[info exists ::table_gate_latency]} {
  unset_clock_latency $table_gate_pins
  unset ::table_gate_latency
}
