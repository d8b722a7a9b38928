create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name fabric_clk -period 15.15 [get_ports fabric_clk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.45 [get_clocks {fabric_clk tck}]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: the clock muxes pass core_clk and fabric_clk, scan muxes
# select the functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set test [at_mean_arrival tck]

# lanes
set_input_delay {*}$core -max 3.4 [get_ports {lane*_data* lane*_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {lane*_data* lane*_valid}]
set_output_delay {*}$core -max 3.4 [get_ports lane*_ready]
set_output_delay {*}$core -min 0.0 [get_ports lane*_ready]

# readout
set_input_delay {*}$core -max 3.8 [get_ports readout_ready]
set_input_delay {*}$core -min 0.0 [get_ports readout_ready]
set_output_delay {*}$core -max 3.8 [get_ports {readout_data* readout_valid readout_last}]
set_output_delay {*}$core -min 0.0 [get_ports {readout_data* readout_valid readout_last}]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fabric -max 6.8 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 6.8 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# TAP
# tdo leaves on the falling edge of tck and the tester samples it on the next
# rising edge, so its budget counts from the rising edge like tms and tdi.
set_input_delay {*}$test -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 16.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0.0 [get_ports {tdo tdo_en}]

# scan ports
# Chains 0 to 16 hold core registers and chain 17 the fabric registers, which
# keep their functional clocks in this mode. The tester uses the scan ports
# only in scan shift, so in this mode they get 1 ns outside the block: a chain
# can end at a partition's far corner, and its tail then crosses the strip to
# the west edge.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_tails [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core -max 1.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 1.0 $core_tails
set_output_delay {*}$core -min 0.0 $core_tails
set_input_delay {*}$fabric -max 7.5 [get_ports {scan_in[17]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$fabric -max 7.5 [get_ports {scan_out[17]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[17]}]

# resets
# Each reset is asserted asynchronously. core_rst_n and fabric_rst_n are
# released through a reset synchronizer in their domain (the partitions have
# their own), and trst_n resets the TAP without one, so each is bounded from
# its pin, not from the registers' mean clock arrival, and its hold is not
# checked. core_rst_n runs the length of the strip to the partitions' own
# synchronizers, and its release only needs to reach a first stage within a
# period, so its bound is the core period less a margin for recovery.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0.0 [get_ports fabric_rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_max_delay 16.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n trst_n}]

# crossings
# core_clk, fabric_clk and tck are asynchronous. Every crossing is a request or
# acknowledge through a two-flop synchronizer, with the data it qualifies held
# until the other side answers, so each path is bounded by the faster clock's
# period to keep the held bits within one sampling edge, and hold is not
# checked across. The boundary-scan cells meet the core and fabric pins the
# same way: the tester holds the pins and the core still while it captures or
# drives them, so the faster period bounds those paths too.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 15.15 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks tck]
set_max_delay 15.15 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {fabric_clk tck}]
set_false_path -hold -from [get_clocks {fabric_clk tck}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks fabric_clk]
