set ::clock_tree_built 1
set start route
source flow/common/setup.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# the router's patches are lost at extraction, so the layout is written first
set final $::env(FINAL)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_abstract_lef -bloat_occupied_layers $final/lane_partition.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef
set stage final
source flow/lane_partition/reports.tcl
