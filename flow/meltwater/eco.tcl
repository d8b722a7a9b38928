set flow_dir flow/meltwater
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
source $::env(SHARE_REPAIR)
set ::clock_tree_built 1

# One corner a session, slow for setup and then fast for hold, as sign-off
# times them (see shift_hold.tcl).
set corner $::env(ECO_CORNER)
proc read_timing_libraries {} {
  global kit corner
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  define_corners $corner
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $::env([string toupper "PARTITION_${corner}_LIB"])
  set_dont_use $::dont_use_cells
}
if {$corner eq "slow"} {
  load_stage route
} else {
  load_stage eco_slow
}
source flow/common/cut_resistance.tcl
skip_noise_cures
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

# The port budgets count from the register nearest the mean clock arrival,
# which is picked again on the extracted wires, as sign-off picks it.
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_${corner}_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_${corner}_before_hold.rpt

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
# database with scan_en free. The slow pass aims at the setup goal plus
# 0.05 ns (repair_aims.tcl of the build), with 12% on the wires near that
# target for sign-off's 1.12 times the extracted capacitance there. The fast
# pass aims at the hold goal of 0.09 ns plus sign-off's largest shortfall
# against these sessions, 0.022 ns, rounded up. A second round takes the
# buffers that the first one added.
# The fast pass keeps the boundary-scan paths at the ports as they are
# (scan_port_paths.tcl), and the slow one may size them for setup.
source flow/meltwater/scan_port_paths.tcl
if {$corner eq "fast"} {
  find_scan_port_paths
  keep_scan_port_paths
}
source $::env(REPAIR_AIMS)
set setup_margin [dict get [list slow $setup_aim fast 0.0] $corner]
set hold_margin [dict get {slow 0.0 fast 0.115} $corner]
set wire_share [dict get {slow 0.12 fast 0.0} $corner]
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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_${corner}_hold.rpt

set file [open $reports/eco_${corner}_summary.txt w]
puts $file [format "%-28s %10s %10s" figure before after]
foreach name {"setup slack (ns)" "setup TNS (ns)" "hold slack (ns)" "slew violations" "capacitance violations" "fanout violations"} old $before new $after {
  puts $file [format "%-28s %10s %10s" $name $old $new]
}
close $file
puts [read [open $reports/eco_${corner}_summary.txt]]

if {$corner eq "fast"} {
  release_scan_port_paths
}
if {$corner eq "slow"} {
  save_stage eco_slow
} else {
  save_stage eco
}
