# Library update: release 1.0's routed partition, timed with the kit's cell
# Liberty 0.1.4 and repaired in place. New cells are named eco_*.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(START_DB)

# registers stay sg13g2_sdfrbpq_1, and repair adds no latch, gate or tristate
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_* sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}
source $platform/setRC.tcl
source flow/common/cut_resistance.tcl
source $::env(ECO_REPAIR)

# The constraints are read after extraction, so that each port budget counts
# from the register that is nearest the mean clock arrival on these wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set stage eco_start
source flow/lane_partition/reports.tcl

# Only the logic cells in the fan-in of the ends within 0.6 ns of setup may
# move, so that resized cells and new buffers find room on the paths that
# need them. Registers, clock cells, the banks and every other cell stay.
set cone_slack 0.6
set cone [dict create]
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $cone_slack] {
  lappend ends [get_full_name [$end pin]]
}
foreach cell [get_fanin -to [get_pins $ends] -only_cells] {
  if {[get_full_name $cell] eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set clock 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} { set clock 1 }
  }
  if {$clock} continue
  dict set cone [$inst getName] 1
}
puts "cone: [llength $ends] ends, [dict size $cone] cells may move"
set status [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  if {[dict exists $cone [$inst getName]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# so the repair puts 12% on the wires near its target.
unset_case_analysis [get_ports scan_en]
repair_eco_on_extracted_wires 0.20 0.12 0.12
set_case_analysis 0 [get_ports scan_en]
dict for {name placed} $status {
  [$block findInst $name] setPlacementStatus $placed
}

# new cells take the ECO's prefix, and every change to a cell of release 1.0 is listed
set added 0
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start $name]} {
    $inst rename eco_$name
    incr added
  } elseif {[dict get $start $name] ne $now && ![string match sg13g2_fill_* [lindex $now 0]]} {
    lappend changes "$name [dict get $start $name] -> $now"
  }
}
set file [open $reports/eco_changes.txt w]
puts $file "cells added: $added"
puts $file "cells of release 1.0 resized or moved: [llength $changes]"
foreach line $changes {
  puts $file $line
}
close $file
puts "eco: $added cells added, [llength $changes] resized or moved"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage eco
source flow/lane_partition/reports.tcl

write_db $results/eco.odb
write_def $results/eco.def
