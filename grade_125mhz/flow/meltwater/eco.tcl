set flow_dir flow/meltwater
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
source $::env(SHARE_REPAIR)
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

# Sign-off reads the slow corner with 1.12 times the extracted capacitance,
# and the repair below only acts on a limit that is broken here, so its load
# margin alone left two pins 2 to 7 % over at sign-off. Pins within the margin
# of their limit get the limit less the margin, which the repair then meets.
proc tighten_load_limits {share} {
  with_output_to_variable report {
    report_check_types -max_capacitance -max_count 500 -digits 4
  }
  set parsed 0
  set tightened 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit load]} {
      continue
    }
    incr parsed
    if {[dict exists $::tightened_pins $name]} continue
    if {$load > (1.0 - $share) * $limit} {
      dict set ::tightened_pins $name $limit
      set_max_capacitance [expr {(1.0 - $share) * $limit}] [get_pins $name]
      puts [format "load limit of %s: %.4f, load %.4f" $name [expr {(1.0 - $share) * $limit}] $load]
      incr tightened
    }
  }
  if {$parsed == 0} {
    error "no pin read from the capacitance report"
  }
  puts "load limits tightened on $tightened of the $parsed most loaded pins"
  return $tightened
}
set ::tightened_pins [dict create]

# The last setup, hold, slew and capacitance misses, repaired on the routed
# database with scan_en free, as the release flow's stage does. At 8.0 ns the repair
# also aims at the grade's setup goal, with 12% on the wires near its target
# for sign-off's reading of the slow corner, and holds a margin for its reading
# of the fast one, which sees 0.88 times the extracted capacitance.
# A second pass takes the buffers that the first one added.
set setup_margin 0.15
set hold_margin 0.15
set wire_share 0.12
tighten_load_limits 0.15
unset_case_analysis [get_ports scan_en]
repair_on_extracted_wires_with_load_margin $setup_margin $hold_margin $wire_share 15
set_case_analysis 0 [get_ports scan_en]
eco_figures
if {[tighten_load_limits 0.15] > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_on_extracted_wires_with_load_margin $setup_margin $hold_margin $wire_share 15
  set_case_analysis 0 [get_ports scan_en]
}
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
