set ::clock_tree_built 1
set start eco
source flow/common/setup.tcl
source $platform/setRC.tcl
source flow/common/cut_resistance.tcl
set_propagated_clock [all_clocks]

# the router's patches are lost at extraction, so the layout is written first
set final $::env(FINAL)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_abstract_lef -bloat_occupied_layers $final/lane_partition.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef
set stage final
source flow/lane_partition/reports.tcl

# mean clock latency of the registers from the clock pin, at the slow corner,
# for the top's tree to meet
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property [get_property $pin instance] ref_name] ne "sg13g2_sdfrbpq_1"} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set latency [expr {$sum / $count - [get_property [get_ports core_clk] arrival_max_rise]}]
set file [open $final/clock_latency.txt w]
puts $file [format "%.4f" $latency]
close $file
puts [format "register clock latency: %.3f ns over %d registers" $latency $count]
