set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
set ::clock_tree_built 1
load_stage cts_shift
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The partitions' abstract states no gate behind its inputs, so the antenna
# rules can't see the top's long wires into them. A diode goes beside every
# partition input, in the first row under the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set diode [odb::dbInst_create $block $diode_master "[$inst getName]_diode_[incr diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation $x [expr {[$box yMin] - round(($partition_halo + 8.0) * $dbu)}]
    $diode setPlacementStatus PLACED
  }
}
puts "diodes at partition inputs: $diodes"
global_connect
detailed_placement -max_displacement $max_displacement

# Metal2 holds most pin access and Metal3 the cells' upright wires, so both
# give up capacity to the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt

# Sign-off takes 1.12 times the extracted capacitance at the slow corner, and
# the partitions' long readout nets to the merge met their pins' load limit
# only in this session (624 fF against 600), so loads keep 15% in hand.
estimate_parasitics -global_routing
repair_design -cap_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_design -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement -max_displacement $max_displacement
check_placement
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter 64

check_antennas

save_stage route
