set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
set ::clock_tree_built 1
load_stage eco_shift
source flow/common/cut_resistance.tcl
set_propagated_clock [all_clocks]

# the router's patches are lost at extraction, so the layout is written first
set final $::env(FINAL)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
