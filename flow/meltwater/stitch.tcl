# a chain runs east along the south half of the strip and back west along the north half, so
# that both of its ports are on the west edge
proc chain_order {insts split_y} {
  set south {}
  set north {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$y < $split_y} {
      lappend south [list $x $inst]
    } else {
      lappend north [list $x $inst]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 $south] {
    lappend order [lindex $entry 1]
  }
  foreach entry [lsort -real -decreasing -index 0 $north] {
    lappend order [lindex $entry 1]
  }
  return $order
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a scan output port loses its tie-off and takes the chain's last output
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
    set inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set tie [[lindex [$input getITerms] 0] getInst]
        odb::dbNet_destroy $input
        odb::dbInst_destroy $tie
      }
    }
  }
}

proc stitch_chain {name insts scan_in scan_out split_y} {
  set block [ord::get_db_block]
  set order [chain_order $insts $split_y]
  # never end a chain on a synchronizer's first stage, which the crossing check refuses
  if {[string match {*first_stage*} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  set port [$block findBTerm $scan_in]
  set previous [$port getNet]
  set length 0.0
  lassign [$port getFirstPinLocation] found last_x last_y
  set index 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "scan_${name}_[incr index]"]
    lassign [$inst getLocation] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  drive_scan_out $scan_out $previous
  puts [format "scan chain %s: %d flops, %s to %s, about %.0f um of wire" $name [llength $order] $scan_in $scan_out \
    [expr {$length / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc scan_flops_of_clock {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_bottom [lindex [lsort -integer [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  [$inst getBBox] yMin
}]] 0]
set split_y [expr {$partition_bottom / 2}]

stitch_chain core [scan_flops_of_clock core_clk] "scan_in\[16\]" "scan_out\[16\]" $split_y
stitch_chain fabric [scan_flops_of_clock fabric_clk] "scan_in\[17\]" "scan_out\[17\]" $split_y

# partition chains leave through the top's scan outputs
set partition_index 0
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  $inst getName
}]] {
  set inst [$block findInst $name]
  for {set bit 0} {$bit < 4} {incr bit} {
    set port "scan_out\[[expr {4 * $partition_index + $bit}]\]"
    drive_scan_out $port [output_net [$inst findITerm "scan_out\[$bit\]"] "scan_partition_${partition_index}_$bit"]
  }
  incr partition_index
}
