set ::clock_tree_built 1
set start route
source flow/common/setup.tcl
source $::env(SHARE_REPAIR)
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

# The port budgets count from the register nearest the mean clock arrival,
# which is picked again on the extracted wires, as sign-off picks it. Picked
# before the wires, it was another register, and sign-off read hold at the
# scan inputs 0.07 ns worse than this session.
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
set stage eco_before
source flow/lane_partition/reports.tcl

# Sign-off reads the slow corner with 1.12 times the extracted capacitance,
# and read the grade's first routed partition 0.165 ns worse in setup and
# 0.043 ns worse in hold than this session, with two scan_en buffers 1 to 8 %
# over their load limit in scan shift (runs/grade_125mhz_carry_loop.rst). The
# repair therefore puts 12% on the wires near its target, aims at the grade's
# goals with a small margin, and gives pins within 15% of their load limit the
# limit less 15%, in two passes so that new buffers count.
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

set setup_margin 0.15
set hold_margin 0.15
set wire_share 0.12
set load_margin 15
unset_case_analysis [get_ports scan_en]
tighten_load_limits 0.15
repair_on_extracted_wires_with_load_margin $setup_margin $hold_margin $wire_share $load_margin
eco_figures
if {[tighten_load_limits 0.15] > 0} {
  repair_on_extracted_wires_with_load_margin $setup_margin $hold_margin $wire_share $load_margin
}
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
