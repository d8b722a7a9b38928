proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_pin_row {names layer edge start pitch} {
  set position $start
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position 0.4] -pin_size {0.2 0.8}
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0.4 $position] -pin_size {0.8 0.2}
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# south edge in the hub's port order
set south_pitch [expr {$south_pin_pitch_tracks * 0.48}]
proc lane_pins {q} {
  return [concat [list lane${q}_valid lane${q}_ready] [bus lane${q}_data 32]]
}
set readout_pins [concat {readout_valid readout_last readout_ready} [bus readout_data 64]]

# each lane's pins sit under the middle of its partition's lane_data pins
proc lane_pin_centre {inst} {
  set sum 0.0
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if {[string match {lane_data*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set south_order {}
foreach q {0 1} {
  lappend south_order [list [lane_pins $q] [lane_pin_centre [lindex $partitions $q]]]
}
lappend south_order [list $readout_pins [expr {$die_width / 2.0}]]
foreach q {2 3} {
  lappend south_order [list [lane_pins $q] [lane_pin_centre [lindex $partitions $q]]]
}
set previous_end 0.0
foreach group $south_order {
  lassign $group names centre
  set start [snap [expr {$centre - ([llength $names] - 1) * $south_pitch / 2.0}] 0.48]
  if {$start < $previous_end + $south_pitch} {
    error "south pins of [lindex $names 0] would overlap the group west of them"
  }
  set previous_end [place_pin_row $names $south_pin_layer south $start $south_pitch]
  puts [format "south pins %s .. %s at x %.2f .. %.2f" [lindex $names 0] [lindex $names end] $start \
    [expr {$previous_end - $south_pitch}]]
}

# west edge, from the strip upwards
set west_pitch [expr {$west_pin_pitch_tracks * 0.42}]
set ahb_pins [concat {ahb_hsel} [bus ahb_haddr 12] [bus ahb_htrans 2] {ahb_hwrite} [bus ahb_hsize 3] \
  [bus ahb_hwdata 32] {ahb_hready ahb_hreadyout ahb_hresp} [bus ahb_hrdata 32] {irq}]
set clock_pins {fabric_clk fabric_rst_n core_clk core_rst_n}
set test_pins [concat {tck tms tdi trst_n tdo tdo_en scan_mode scan_en} [bus scan_in 18] [bus scan_out 18]]
set west_start [snap [expr {$core_inset + 10.0}] 0.42]
set end [place_pin_row [concat $ahb_pins $clock_pins $test_pins] $west_pin_layer west $west_start $west_pitch]
puts [format "west pins at y %.2f .. %.2f" $west_start [expr {$end - $west_pitch}]]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no place"
}
