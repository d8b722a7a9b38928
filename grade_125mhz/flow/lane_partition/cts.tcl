set start place
source flow/common/setup.tcl
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5
set block [ord::get_db_block]

# The front-end region has done its work. Kept, it holds the tree's buffers
# out of the area below bank 0, and leaves there drove registers 400 um away.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# banks come off the register tree until their branch is built
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
set sram_clock_pins {}
foreach bank $banks {
  set pins [list [$bank findITerm A_CLK] [$bank findITerm B_CLK]]
  foreach iterm $pins { $iterm disconnect }
  lappend sram_clock_pins $pins
}

# The constraints clock the table gates early for synthesis and placement
# only, and the gates come off the tree until their taps are chosen.
set table_gates [get_cells u_parser.*u_table_gate.u_cell]
unset_clock_latency [get_pins -of_objects $table_gates -filter "name == CLK || name == GCLK"]
unset ::table_gate_latency
source grade_125mhz/flow/lane_partition/table_gate_clock.tcl
set table_gate_insts [disconnect_table_gates $table_gates]

# leaves of eight at most (the kit's fanout limit), with edges sharp enough
# for 150 ps at the typical corner
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 -max_slew 0.2
estimate_parasitics -placement

set halo 10.0
source grade_125mhz/flow/lane_partition/sram_clock.tcl
connect_table_gates $table_gate_insts
report_clock_skew

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

# scan_en is held at 0 in this mode, so setup repair had left weak cells on
# its tree, over their load limit once it switches in scan shift
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

write_db $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
set stage cts
source flow/lane_partition/reports.tcl
