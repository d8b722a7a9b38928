# sta -exit scripts/flat_timing.tcl, with MODE, CORNER, CELL_LIB, SRAM_LIB,
# TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST, PARTITION_SPEF, SDC and REPORTS
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design meltwater

read_spef $::env(TOP_SPEF)
set partitions [lsort [lmap cell [get_cells * -filter "ref_name == lane_partition"] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  puts "FAIL found [llength $partitions] partitions, expected 4"
  exit 1
}
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# The SDC's at_mean_arrival picks its reference register from the arrivals at
# the time it is read, so every level's parasitics must be in place first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# every register of both levels, clocked through both trees
set name $::env(MODE)_$::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/${name}_hold.rpt

# paths that cross a partition's boundary, either way
set boundary [get_pins -of_objects [get_cells * -filter "ref_name == lane_partition"] -filter "direction != inout"]
report_checks -path_delay max -through $boundary -group_path_count 5 -digits 3 > $reports/${name}_boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -digits 3 > $reports/${name}_boundary_hold.rpt

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set boundary_setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -through $boundary] 0] slack]]
set boundary_hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -through $boundary] 0] slack]]
# the grade's goal on setup (specification, Speed grade at 125 MHz)
set setup_goal 0.10
set failed [expr {$setup < $setup_goal || $hold < 0.0}]
puts [format "%s %s: setup %.3f ns, hold %.3f ns, across the boundary setup %.3f ns, hold %.3f ns" \
  [expr {$failed ? "FAIL" : "PASS"}] $name $setup $hold $boundary_setup $boundary_hold]
exit $failed
