set ::clock_tree_built 1
set start cts
source flow/common/setup.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Metal2 holds most pin access and Metal3 the cells' upright wires, so both
# give up capacity to the detailed router; the SRAMs' pin rows are on Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $results/reports/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# the kit's antenna diode; filler cells only, since decap cells break M1.b
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter 64

check_antennas

write_db $results/route.odb
write_def $results/route.def
