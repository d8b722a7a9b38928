# Each bank's clock pins get a branch of their own, tapped from the register
# tree where it arrives about sram_lead ahead of the bank's registers at the
# slow corner. That moves the macro's 6.7 ns clock-to-output earlier, which
# the read register needs, and gives the hold time into the macro's inputs
# (up to 1.03 ns) back to most of them. At 8.0 ns the lead is aimed at the
# middle of its window of 0.6 to 0.8 ns (specification, Speed grade at
# 125 MHz).
set sram_lead 0.7

set sram_lead_window {0.6 0.8}

# With a sg13g2_buf_2 stage and branch buffer, banks 2 and 3 were clocked
# 0.03 ns later than estimated, and the check read 0.63 ns of lead for 0.70
# ns estimated. With sg13g2_buf_8 and sg13g2_buf_16 their pins were estimated
# within 0.03 ns, so both lists start at sg13g2_buf_4.
set sram_branch_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_stage_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core_clock_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {[string match *core_clk [[$output getNet] getName]]} { lappend core_clock_nets [$output getNet] }
}

proc pin_arrival {name} { get_property [get_pins $name] arrival_max_rise }

# An early tap of its own beside the root, so that a long branch to a far
# bank loads the root with one buffer's input and not with the wire. Tapped
# on the root's own net, such a branch slowed every register by 0.16 ns.
set root_net [lindex [lsort -real -index 0 [lmap net $core_clock_nets {
  set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  list [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise] $net
}]] 0 1]
set root_driver [lindex [lmap iterm [$root_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
set root_tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root_tap]
set root_tap_net [odb::dbNet_create $block sram_clock_root_tap_out]
$root_tap_net setSigType CLOCK
[$root_tap findITerm A] connect $root_net
[$root_tap findITerm X] connect $root_tap_net
$root_tap setLocation {*}[[$root_driver getInst] getLocation]
$root_tap setPlacementStatus PLACED
lappend core_clock_nets $root_tap_net
estimate_parasitics -placement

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

set sram_buffers {}
set sram_stages {}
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_branch_cells 0]] "${prefix}sram_clock_buffer"]
  [$buffer findITerm X] connect $branch_net
  $buffer setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  $buffer setPlacementStatus PLACED

  # try the tree's nets nearest the target in arrival that have room for one
  # more load and arrive before the target, each with either branch buffer,
  # and keep the best. Of the 24 nearest in estimated arrival, as first
  # written, banks 2 and 3 found no tap within 0.6 ns of their registers.
  set candidates {}
  foreach net $core_clock_nets {
    if {[llength [$net getITerms]] > 8} continue
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set arrival [pin_arrival "[[$driver getInst] getName]/X"]
    # the branch only adds delay, so a net that arrives after the target can't
    # serve, and the root's own net serves through its tap
    if {$arrival >= $target || $net eq $root_net} continue
    lappend candidates [list [expr {abs($arrival + 0.15 - $target)}] $net]
  }
  set best {}
  foreach entry [lsort -real -index 0 $candidates] {
    set net [lindex $entry 1]
    # Driven straight into two branch buffers, the 1,000 um wire from the
    # root's tap was estimated 0.035 ns slow and the banks came to 0.81 ns,
    # so that tap serves through a stage only.
    if {$net eq $root_tap_net} continue
    foreach cell $sram_branch_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [pin_arrival "$bank_name/A_CLK"]
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $arrival $cell] }
      [$buffer findITerm A] disconnect
    }
  }
  lassign $best error net arrival cell
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  [$buffer findITerm A] connect $net

  # Where no tap brings the pins into the window, a stage beside the branch
  # buffer lets an earlier tap serve: banks 2 and 3 lay 0.56 ns behind their
  # registers from the nearest leaf and 0.95 ns from the root.
  set lead [expr {$target + $sram_lead - $arrival}]
  if {$lead < [lindex $sram_lead_window 0] || $lead > [lindex $sram_lead_window 1]} {
    [$buffer findITerm A] disconnect
    set stage_net [odb::dbNet_create $block "${prefix}sram_clock_stage_out"]
    $stage_net setSigType CLOCK
    [$buffer findITerm A] connect $stage_net
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_stage_cells 0]] "${prefix}sram_clock_stage"]
    [$stage findITerm X] connect $stage_net
    $stage setLocation {*}[$buffer getLocation]
    $stage setPlacementStatus PLACED
    set best {}
    foreach entry [lsort -real -index 0 $candidates] {
      set net [lindex $entry 1]
      foreach stage_cell $sram_stage_cells {
        $stage swapMaster [[ord::get_db] findMaster $stage_cell]
        [$stage findITerm A] connect $net
        foreach cell $sram_branch_cells {
          $buffer swapMaster [[ord::get_db] findMaster $cell]
          estimate_parasitics -placement
          set arrival [pin_arrival "$bank_name/A_CLK"]
          set error [expr {abs($arrival - $target)}]
          if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $arrival $stage_cell $cell] }
        }
        [$stage findITerm A] disconnect
      }
    }
    lassign $best error net arrival stage_cell cell
    $stage swapMaster [[ord::get_db] findMaster $stage_cell]
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    [$stage findITerm A] connect $net
    set cell "$stage_cell and $cell"
    # the next bank may share the stage, and the root one long wire less
    lappend core_clock_nets $stage_net
    lappend sram_stages $stage
  }
  lappend sram_buffers $buffer
  puts "$bank_name: branch from [$net getName] by $cell"
}

# A bank that shares an earlier bank's stage loads it after that bank's cells
# were chosen (bank 2's pins came 0.07 ns later than its estimate), so every
# stage and branch buffer is chosen again with all branches in place, for the
# least squared error over the banks.
proc lead_error {} {
  set sum 0.0
  foreach bank $::banks {
    set bank_name [$bank getName]
    set registers [mean_register_arrival [lindex [split $bank_name .] 0].]
    set sum [expr {$sum + ($registers - [pin_arrival "$bank_name/A_CLK"] - $::sram_lead) ** 2}]
  }
  return $sum
}
foreach sweep {1 2} {
  foreach inst [concat $sram_stages $sram_buffers] {
    set cells [expr {$inst in $sram_stages ? $sram_stage_cells : $sram_branch_cells}]
    set best {}
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [lead_error]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $cell] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
}
estimate_parasitics -placement
foreach bank $banks {
  set bank_name [$bank getName]
  set prefix [lindex [split $bank_name .] 0].
  set cells [lmap inst [concat $sram_stages $sram_buffers] {
    if {[string match "${prefix}*" [$inst getName]]} { [$inst getMaster] getName } else continue
  }]
  set arrival [pin_arrival "$bank_name/A_CLK"]
  set registers [mean_register_arrival $prefix]
  puts [format "%s: all branches in place, %s, clock pins at %.3f ns, registers at %.3f ns, lead %.3f ns" \
    $bank_name [join $cells " and "] $arrival $registers [expr {$registers - $arrival}]]
}

# the early tap goes if no branch took it
if {[llength [$root_tap_net getITerms]] == 1} {
  odb::dbInst_destroy $root_tap
  odb::dbNet_destroy $root_tap_net
}
estimate_parasitics -placement
