set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
load_stage place
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set block [ord::get_db_block]

# Placement regions have done their work, and would keep the tree's buffers
# out of the areas of the control and the elastic buffers.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# The core tree runs from the clock mux at the west end along the strip to
# the four partitions' clock pins. The partitions' views carry their own
# latency (max_clock_tree_path), which the tree balances against the top's
# registers. Each tree starts at its own net: built from the ports, tck's
# tree took in everything behind both clock muxes and the core tree was
# delayed to 4 ns to meet it.
proc mux_output {name} { [[ord::get_db_block] findInst $name] findITerm X }

# The clock muxes take tck straight from its port, ahead of the TAP's tree and
# of the delay that balances it, so that in scan shift the core and fabric
# trees see tck as they see their own clocks.
set tck_net [[$block findBTerm tck] getNet]
set mux_tck_pins {}
foreach mux {u_core_clock_mux.u_cell u_fabric_clock_mux.u_cell} {
  foreach iterm [[$block findInst $mux] getITerms] {
    if {[$iterm getNet] eq $tck_net} {
      lappend mux_tck_pins $iterm
      $iterm disconnect
    }
  }
}
set tree_nets [list [[mux_output u_core_clock_mux.u_cell] getNet] [[mux_output u_fabric_clock_mux.u_cell] getNet] \
  [[$block findBTerm tck] getNet]]

# The boundary-scan update stages, tdo and tdo_en turn on the falling edge of
# tck, through an inverter that synthesis puts on tck. Left off the list, its
# output drove 107 clock pins with no tree.
foreach iterm [$tck_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 -max_slew 0.2
estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $flow_dir/clock_balance.tcl
foreach iterm $mux_tck_pins { $iterm connect $tck_net }
estimate_parasitics -placement
report_clock_skew

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement
check_placement

save_stage cts
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
