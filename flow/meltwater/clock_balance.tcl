# The tree builder took each partition's latency from its view and still
# clocked the top's registers 1.2 ns after the partitions' own. Each
# partition's clock pin therefore gets a chain of buffers until the partition's
# registers, at its pin's arrival plus their latency inside, meet the mean
# arrival of the top's core registers. In scan shift tck reaches the core,
# fabric and TAP trees alike, so the fabric and TAP trees get a chain at their
# root that brings them to the same arrival.
set latency_file [open $::env(PARTITION_CLOCK_LATENCY)]
set partition_latency [string trim [read $latency_file]]
close $latency_file
set delay_cell sg13g2_buf_2

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property [get_property $pin instance] ref_name] ni {sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1}} continue
    if {[lsearch [lmap found [get_property $pin clocks] { get_name $found }] $clock] < 0} continue
    # a register behind the inverted tck takes its edge from the fall of tck
    set sum [expr {$sum + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    incr count
  }
  expr {$sum / $count}
}

# buffers ahead of the given load pins, one at a time, until ARRIVAL (a
# command) reaches the target
proc delay_until {loads location name arrival target} {
  set added 0
  while {[eval $arrival] < $target - 0.05 && $added < 60} {
    set_dont_touch [insert_buffer -buffer_cell $::delay_cell -load_pins $loads -location $location \
      -buffer_name ${name}_delay -net_name $name]
    estimate_parasitics -placement
    incr added
  }
  return $added
}

set top_arrival [mean_register_arrival core_clk]
set target [expr {$top_arrival - $partition_latency}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set name [$inst getName]
  set box [[$inst findITerm core_clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {[$box yMin] / double($dbu) - $partition_halo - 12.0}]]
  set added [delay_until [list [get_pins $name/core_clk]] $location ${name}_clock \
    [list get_property [get_pins $name/core_clk] arrival_max_rise] $target]
  puts [format "%s: %d buffers, registers at %.3f ns, top core registers at %.3f ns" $name $added \
    [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $partition_latency}] $top_arrival]
}

# the fabric tree behind its clock mux, and the TAP's tree on tck
proc tree_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $roots
}
foreach {clock net} [list fabric_clk [[mux_output u_fabric_clock_mux.u_cell] getNet] tck [[$block findBTerm tck] getNet]] {
  set roots [tree_roots $net]
  if {![llength $roots]} { error "no tree found on [$net getName] for $clock" }
  lassign [[$block findInst [get_full_name [get_property [lindex $roots 0] instance]]] getLocation] x y
  set added [delay_until $roots [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] ${clock}_tree \
    [list mean_register_arrival $clock] $top_arrival]
  puts [format "%s tree: %d buffers, registers at %.3f ns" $clock $added [mean_register_arrival $clock]]
}
