set start floorplan
source flow/common/setup.tcl
set_routing_layers -signal Metal1-Metal5

# first spread, for the chains' order
global_placement -density 0.6 -skip_routability
source flow/lane_partition/scan_stitch.tcl

# a buffer at every switching port, and a tree for scan_en
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density 0.6
repair_design -case_ports
source flow/lane_partition/clock_gates.tcl
detailed_placement
check_placement

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

estimate_parasitics -placement
source flow/lane_partition/reports.tcl
