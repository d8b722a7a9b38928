set ::clock_tree_built 1
set start route
source flow/common/setup.tcl
source $::env(ROUTED_REPAIR)
source flow/common/cut_resistance.tcl
set_propagated_clock [all_clocks]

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
set stage eco_before
source flow/lane_partition/reports.tcl

# The last setup, hold, slew and capacitance misses, repaired on the routed
# database with scan_en free: two of its routed nets were over their load limit
# in scan shift (369 fF on a 300 fF buffer). Sign-off read the table gate's
# enable 0.08 ns worse than this session (-0.007 against +0.076 ns), so setup
# is repaired to a margin of 0.12 ns.
unset_case_analysis [get_ports scan_en]
repair_on_extracted_wires 0.12 0.05
set_case_analysis 0 [get_ports scan_en]
check_antennas

set after [eco_figures]
set stage eco
source flow/lane_partition/reports.tcl

set file [open $reports/eco_summary.txt w]
puts $file [format "%-28s %10s %10s" figure before after]
foreach name {"setup slack (ns)" "setup TNS (ns)" "hold slack (ns)" "slew violations" "capacitance violations" "fanout violations"} old $before new $after {
  puts $file [format "%-28s %10s %10s" $name $old $new]
}
close $file
puts [read [open $reports/eco_summary.txt]]

write_db $results/eco.odb
write_def $results/eco.def
