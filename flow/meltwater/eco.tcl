set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
source $::env(ROUTED_REPAIR)
set ::clock_tree_built 1
load_stage route
source flow/common/cut_resistance.tcl
set_propagated_clock [all_clocks]
set reports $results/reports
file mkdir $reports

# figures on the extracted wires, with scan_en free for its load limits in scan shift
proc eco_figures {} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco.spef
  read_spef $results/eco.spef
  unset_case_analysis [get_ports scan_en]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $slew $capacitance $fanout]
}

set before [eco_figures]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_before_hold.rpt

# The last setup, hold, slew and capacitance misses, repaired on the routed
# database with scan_en free. Repairs on global routes had left removal checks
# at the AHB read data 0.13 ns short.
unset_case_analysis [get_ports scan_en]
repair_on_extracted_wires 0.0 0.05 -design_args {-cap_margin 15}
set_case_analysis 0 [get_ports scan_en]
check_antennas

set after [eco_figures]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_hold.rpt

set file [open $reports/eco_summary.txt w]
puts $file [format "%-28s %10s %10s" figure before after]
foreach name {"setup slack (ns)" "setup TNS (ns)" "hold slack (ns)" "slew violations" "capacitance violations" "fanout violations"} old $before new $after {
  puts $file [format "%-28s %10s %10s" $name $old $new]
}
close $file
puts [read [open $reports/eco_summary.txt]]

save_stage eco
