# sta -exit scripts/sram_clock_lead.tcl, with NETLIST, SPEF, SDC, CORNER,
# CELL_LIB, SRAM_LIB and LEAD (least and most lead in ns, or "positive")
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design lane_partition
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set bounds $::env(LEAD)
set failed 0
set banks [lsort [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] { get_full_name $cell }]]
if {[llength $banks] != 4} {
  puts "FAIL found [llength $banks] SRAM banks, expected 4"
  exit 1
}

foreach bank $banks {
  set prefix [lindex [split $bank .] 0]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells "$prefix.*" -filter "ref_name == sg13g2_sdfrbpq_1"] -filter "lib_pin_name == CLK"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL $bank: no registers of $prefix"
    set failed 1
    continue
  }
  set registers [expr {$sum / $count}]
  foreach clock_pin {A_CLK B_CLK} {
    set arrival [get_property [get_pins $bank/$clock_pin] arrival_max_rise]
    set lead [expr {$registers - $arrival}]
    if {$bounds eq "positive"} {
      set ok [expr {$lead > 0.0}]
    } else {
      lassign $bounds least most
      set ok [expr {$lead >= $least && $lead <= $most}]
    }
    puts [format "%s %s/%s: pin %.3f ns, %d registers at %.3f ns, lead %.3f ns" \
      [expr {$ok ? "PASS" : "FAIL"}] $bank $clock_pin $arrival $count $registers $lead]
    if {!$ok} { set failed 1 }
  }
}
puts [format "corner %s, lead bounds %s: %s" $::env(CORNER) $bounds [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
