create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.45 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan test: the clock muxes put tck on the core and fabric trees. scan_en is
# left free so that capture paths are timed too, among them those between the
# core, fabric and TAP trees that are asynchronous in the functional mode.
set_case_analysis 1 [get_ports scan_mode]

# The tester stops core_clk and fabric_clk while tck shifts the chains, and
# the clock muxes no longer pass them.
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

# scan enable
set_input_delay {*}$test -max 16.0 [get_ports scan_en]
set_input_delay {*}$test -min 0.0 [get_ports scan_en]

# scan chains
set_input_delay {*}$test -max 16.0 [get_ports scan_in*]
set_input_delay {*}$test -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test -min 0.0 [get_ports scan_out*]

# TAP
set_input_delay {*}$test -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 16.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0.0 [get_ports {tdo tdo_en}]

# functional ports
# These keep their functional drivers and readers while the chains shift.
set functional_inputs [get_ports {lane*_data* lane*_valid readout_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set functional_outputs [get_ports {lane*_ready readout_data* readout_valid readout_last ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$test -max 16.0 $functional_inputs
set_input_delay {*}$test -min 0.0 $functional_inputs
set_output_delay {*}$test -max 16.0 $functional_outputs
set_output_delay {*}$test -min 0.0 $functional_outputs

# resets
# With scan_mode high the reset synchronizers pass core_rst_n and fabric_rst_n
# straight to every register, and the tester holds them and trst_n inactive
# while the chains shift, so each is bounded from its pin and its hold is not
# checked.
set_input_delay -clock tck 0.0 [get_ports {core_rst_n fabric_rst_n trst_n}]
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n trst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n trst_n}]
