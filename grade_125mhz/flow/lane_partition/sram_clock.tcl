# Each bank's clock pins get a branch of their own, tapped from the register
# tree where it arrives about sram_lead ahead of the bank's registers at the
# slow corner. That moves the macro's 6.7 ns clock-to-output earlier, which
# the read register needs, and gives the hold time into the macro's inputs
# (up to 1.03 ns) back to most of them. At 8.0 ns the lead is aimed at the
# middle of its window of 0.6 to 0.8 ns (specification, Speed grade at
# 125 MHz).
set sram_lead 0.7
set sram_branch_cell sg13g2_buf_8
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core_clock_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {[string match *core_clk [[$output getNet] getName]]} { lappend core_clock_nets [$output getNet] }
}

proc pin_arrival {name} { get_property [get_pins $name] arrival_max_rise }

proc mean_register_arrival {prefix} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical "${prefix}*/CLK"] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell ne "sg13g2_sdfrbpq_1"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

foreach bank $banks bank_clock_pins $sram_clock_pins {
  set bank_name [$bank getName]
  set prefix [lindex [split $bank_name .] 0].
  set target [expr {[mean_register_arrival $prefix] - $sram_lead}]

  # the branch buffer sits in the channel in front of the clock pins
  set sum_x 0
  foreach iterm $bank_clock_pins { incr sum_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] }
  set x [expr {$sum_x / [llength $bank_clock_pins] / double($microns)}]
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MX"} {
    set y [expr {[$box yMax] / double($microns) + $halo + 2.0}]
  } else {
    set y [expr {[$box yMin] / double($microns) - $halo - 6.0}]
  }
  set branch_net [odb::dbNet_create $block "${prefix}sram_clock"]
  $branch_net setSigType CLOCK
  foreach iterm $bank_clock_pins { $iterm connect $branch_net }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_cell] "${prefix}sram_clock_buffer"]
  [$buffer findITerm X] connect $branch_net
  $buffer setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  $buffer setPlacementStatus PLACED

  # try the tree's nets nearest the target in arrival that have room for one
  # more load, and keep the best
  set candidates {}
  foreach net $core_clock_nets {
    if {[llength [$net getITerms]] > 8} continue
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set arrival [pin_arrival "[[$driver getInst] getName]/X"]
    lappend candidates [list [expr {abs($arrival + 0.15 - $target)}] $net]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $candidates] 0 23] {
    set net [lindex $entry 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival "$bank_name/A_CLK"]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $arrival] }
    [$buffer findITerm A] disconnect
  }
  lassign $best error net arrival
  [$buffer findITerm A] connect $net
  puts [format "%s: branch from %s, clock pins at %.3f ns, registers at %.3f ns, lead %.3f ns" \
    $bank_name [$net getName] $arrival [expr {$target + $sram_lead}] [expr {$target + $sram_lead - $arrival}]]
}
estimate_parasitics -placement
