set start floorplan
source flow/common/setup.tcl
set_routing_layers -signal Metal1-Metal5

# first spread, for the chains' order
global_placement -density 0.6 -skip_routability
source flow/lane_partition/scan_stitch.tcl

# a buffer at every switching port, and a tree for scan_en
buffer_ports -inputs -outputs

# buffer_ports passes over the reset input and scan_en, which is held by case
# analysis, so their pins would meet logic bare
set reset_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net rst_n -buffer_name rst_n_input -net_name rst_n_buffered]
set_dont_touch $reset_buffer
set scan_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_input -net_name scan_en_buffered]
set_dont_touch $scan_buffer
global_placement -timing_driven -incremental -density 0.6
repair_design -case_ports
source flow/lane_partition/clock_gates.tcl
detailed_placement
check_placement

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

estimate_parasitics -placement
set stage place
source flow/lane_partition/reports.tcl
