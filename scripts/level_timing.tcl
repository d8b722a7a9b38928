# sta -exit scripts/level_timing.tcl, with NAME, LIBS, NETLIST, DESIGN, SDC and SPEF
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The SDC's at_mean_arrival picks its reference register from the arrivals at
# the time it is read, so the parasitics must be in place first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name $::env(NAME)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup eq "" || $hold eq ""} {
  puts "FAIL $name: no constrained path"
  exit 1
}
# a path object lasts only until the next search
set late [get_full_name [[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] pin]]
set early [get_full_name [[lindex [find_timing_paths -path_delay min -sort_by_slack] 0] pin]]
puts [format "RESULT %s: setup %.3f ns, hold %.3f ns, worst setup at %s, worst hold at %s" $name $setup $hold $late $early]
