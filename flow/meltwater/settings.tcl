set design meltwater
set partition_master lane_partition

# cells that repairs never pick: other flops (every register stays sg13g2_sdfrbpq_1), latches,
# clock gates and three-state drivers
set dont_use_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_* sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# floorplan
set aspect_ratio 2.5
set channel_width 40.0
set edge_margin 20.0
set core_inset 3.0
set partition_halo 4.0
set row_min_width 20.0
set row_segment_length 475.0
set row_segment_gap 1.92
set row_cut_clearance 4.0
set site CoreSite

# pins
set south_pin_layer Metal2
set west_pin_layer Metal3
set south_pin_pitch_tracks 4
set west_pin_pitch_tracks 3

# scan
set scan_excluded_patterns {u_jtag_tap.* u_boundary_scan.*}

# grid
set rail_width 0.44
set strip_m5_width 1.8
set strip_m5_rows 10
set tm1_width 4.0
set tm1_spacing 4.0
set tm1_pairs_per_partition 16
set tm1_edge_spacing 2.0
set tm1_margin_clearance 6.0
set tm2_width 12.0
set tm2_pitch 40.0
set tm2_offset 5.0
set tap_width 12.0
set tap_length 12.0
set north_tap_fractions {0.25 0.75}
set north_tap_spacing 40.0
set tap_clearance 4.0
set side_tap_fractions {0.125 0.375}

# placement
set control_prefixes {u_ahb_slave. u_register_file. u_frame_sequencer. u_jtag_tap. u_core_clock_mux. u_fabric_clock_mux. u_core_reset_sync. u_fabric_reset_sync.}
# the sequencer's registers wired to a partition's pins leave the control region for that partition
set sequencer_prefix u_frame_sequencer.
set region_fill 0.5
set region_margin 20.0
set place_density 0.50
set max_displacement 200
set setup_margin 0.1


# clock tree and routing
set hold_margin 0.1
