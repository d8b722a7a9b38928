create_clock -name tck -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.45 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan test: the top drives tck into core_clk. scan_en is left free so that
# both the shift paths and the capture paths are timed on tck, hold included.
set_case_analysis 1 [get_ports scan_mode]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

# scan enable
set_input_delay {*}$test -max 16.0 [get_ports scan_en]
set_input_delay {*}$test -min 0.0 [get_ports scan_en]

# scan chains
# The chains start and end at registers of the top, as in the functional mode,
# so each side gets 16 ns of the 40 ns tck period.
set_input_delay {*}$test -max 16.0 [get_ports scan_in*]
set_input_delay {*}$test -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test -min 0.0 [get_ports scan_out*]

# functional ports
# These keep their functional drivers and readers while the chains shift.
set functional_inputs [get_ports {lane_data* lane_valid readout_ready cmd_valid cmd_op* cfg_rice_k* cfg_frames*}]
set functional_outputs [get_ports {lane_credit readout_data* readout_valid readout_last status_*}]
set_input_delay {*}$test -max 16.0 $functional_inputs
set_input_delay {*}$test -min 0.0 $functional_inputs
set_output_delay {*}$test -max 16.0 $functional_outputs
set_output_delay {*}$test -min 0.0 $functional_outputs

# reset
# With scan_mode high the reset synchronizer passes rst_n straight to every
# register, and the tester holds it inactive while the chains shift, so its
# recovery is bounded from the pin and hold is not checked.
set_input_delay {*}$test 0.0 [get_ports rst_n]
set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
