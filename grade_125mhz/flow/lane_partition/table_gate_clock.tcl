# The parser's 40 table gates get their place in the tree by hand. Balanced
# by the tree builder, each gate with its leaf buffer was a sink 0.45 ns deep
# that the rest of the tree waited for: the tree grew a level, from 1.26-1.39
# to 1.55-1.66 ns, every register and the top's trees came later by it, and
# the gates' clocks spread over 0.3 ns, which the carry loop paid for
# (runs/grade_125mhz_carry_loop.rst). The gates come off the tree before it is
# built, as the banks do. Afterwards each gated clock gets one leaf buffer,
# and the gates hang in groups of eight on a branch of their own, tapped from
# the tree where it brings them the gate and that buffer ahead of the
# registers' mean. Their registers then land on the mean, and every gate
# captures its enable about 0.4 ns ahead of them.
set table_leaf_cell sg13g2_buf_4
set table_gate_insertion 0.42

# the timer's pin of an instance's terminal; names hold brackets
proc timing_pin {inst terminal} {
  get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$terminal
}

proc disconnect_table_gates {gates} {
  set block [ord::get_db_block]
  set insts {}
  foreach gate $gates {
    set inst [$block findInst [get_full_name $gate]]
    [$inst findITerm CLK] disconnect
    lappend insts $inst
  }
  return $insts
}

proc all_registers_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property [get_property $pin instance] ref_name] ne "sg13g2_sdfrbpq_1"} continue
    set arrival [get_property $pin arrival_max_rise]
    # registers behind a gate that is off the tree have no arrival yet
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

proc connect_table_gates {insts} {
  global table_leaf_cell table_gate_insertion
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set db [ord::get_db]

  # a leaf buffer on each gated clock
  set leaves {}
  set index 0
  foreach inst $insts {
    set net [[$inst findITerm GCLK] getNet]
    insert_buffer -net [$net getName] -buffer_cell $table_leaf_cell \
      -buffer_name table_leaf_$index -net_name table_leaf_net_$index
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} { lappend leaves [$iterm getInst] }
    }
    incr index
  }

  # the gates in groups of eight from west to east, each group on a buffer
  # at its middle, and the group buffers on one branch buffer
  set ordered [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
  set group_buffers {}
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lmap entry [lrange $ordered $first [expr {$first + 7}]] { lindex $entry 0 }]
    set index [llength $group_buffers]
    set net [odb::dbNet_create $block table_gate_clock_$index]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      [$inst findITerm CLK] connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] table_gate_buffer_$index]
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend group_buffers $buffer
  }
  set branch_net [odb::dbNet_create $block table_gate_clock]
  $branch_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach buffer $group_buffers {
    [$buffer findITerm A] connect $branch_net
    lassign [$buffer getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set branch [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] table_gate_branch]
  [$branch findITerm X] connect $branch_net
  set branch_x [expr {$sum_x / [llength $group_buffers]}]
  set branch_y [expr {$sum_y / [llength $group_buffers]}]
  $branch setLocation $branch_x $branch_y
  $branch setPlacementStatus PLACED

  # the tap: of the tree nets near the branch with room for one more load,
  # the one that brings the gates nearest their aim
  estimate_parasitics -placement
  set target [expr {[all_registers_mean_arrival] - $table_gate_insertion}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {![string match *core_clk [$net getName]] || [llength [$net getITerms]] > 8} continue
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $branch_x) + abs($y - $branch_y)) / double($microns)}]
    set arrival [get_property [timing_pin $inst X] arrival_max_rise]
    # the branch and group buffers take about 0.3 ns, and wire about 1 ps a micron
    lappend candidates [list [expr {abs($arrival + 0.3 + 0.001 * $distance - $target)}] $net]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $candidates] 0 15] {
    set net [lindex $entry 1]
    [$branch findITerm A] connect $net
    estimate_parasitics -placement
    set arrivals [lmap inst $insts { get_property [timing_pin $inst CLK] arrival_max_rise }]
    set error [expr {abs(([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0 - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net] }
    [$branch findITerm A] disconnect
  }
  [$branch findITerm A] connect [lindex $best 1]
  estimate_parasitics -placement

  # the lead of each gate over its registers
  set worst 0.0
  set clock_arrivals {}
  foreach inst $insts leaf $leaves {
    set clock_arrival [get_property [timing_pin $inst CLK] arrival_max_rise]
    set leaf_arrival [get_property [timing_pin $leaf X] arrival_max_rise]
    set worst [expr {max($worst, $leaf_arrival - $clock_arrival)}]
    lappend clock_arrivals $clock_arrival
  }
  puts [format "table gates: tapped from %s, clocked at %.3f to %.3f ns (aim %.3f ns), registers' mean %.3f ns, largest lead %.3f ns" \
    [[lindex $best 1] getName] [tcl::mathfunc::min {*}$clock_arrivals] [tcl::mathfunc::max {*}$clock_arrivals] $target \
    [all_registers_mean_arrival] $worst]
}
