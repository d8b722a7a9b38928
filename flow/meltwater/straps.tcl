# The top's TopMetal1 straps, from the partitions' places. grid.tcl lays the
# straps with this pattern, and floorplan.tcl cuts the strip's rows between
# the straps that it lists, so that every strap meets the rails under it.
#
# Returns a dict: offset (first VDD centre from the core's left edge), pitch
# and count of the pattern, west_vdd and east_vdd (the side margins' VDD
# centres; each margin's VSS lies tm1_edge_spacing further east), and straps,
# a list of {net x_left x_right} in microns.
proc tm1_strap_pattern {core_left partition_left partition_right partition_pitch last_partition_right} {
  set width $::tm1_width
  set spacing $::tm1_spacing
  set channel_centre [expr {($partition_right + $partition_left + $partition_pitch) / 2.0}]

  # The pitch divides the partition pitch, so one pair lands in the middle of every channel.
  # The pattern keeps out of the side margins, which have pairs of their own.
  set pitch [expr {$partition_pitch / $::tm1_pairs_per_partition}]
  set offset [expr {fmod($channel_centre - $core_left - ($width + $spacing) / 2.0, $pitch)}]
  if {$core_left + $offset - $width / 2.0 < $partition_left} {
    set offset [expr {$offset + $pitch}]
  }
  set count [expr {int(floor(($last_partition_right - $core_left - $offset - 2 * $width - $spacing) / $pitch)) + 1}]

  # Each side margin gets a pair as far from the partition as the spacing of wide TopMetal1
  # asks, or pdngen trims the strap next to the partition.
  set west_vdd [expr {$partition_left - $::tm1_margin_clearance - 1.5 * $width - $::tm1_edge_spacing}]
  set east_vdd [expr {$last_partition_right + $::tm1_margin_clearance + $width / 2.0}]

  set straps {}
  for {set index 0} {$index < $count} {incr index} {
    set vdd [expr {$core_left + $offset + $index * $pitch}]
    set vss [expr {$vdd + $width + $spacing}]
    lappend straps [list VDD [expr {$vdd - $width / 2.0}] [expr {$vdd + $width / 2.0}]]
    lappend straps [list VSS [expr {$vss - $width / 2.0}] [expr {$vss + $width / 2.0}]]
  }
  foreach vdd [list $west_vdd $east_vdd] {
    set vss [expr {$vdd + $width + $::tm1_edge_spacing}]
    lappend straps [list VDD [expr {$vdd - $width / 2.0}] [expr {$vdd + $width / 2.0}]]
    lappend straps [list VSS [expr {$vss - $width / 2.0}] [expr {$vss + $width / 2.0}]]
  }
  return [dict create offset $offset pitch $pitch count $count west_vdd $west_vdd east_vdd $east_vdd \
    straps [lsort -real -index 1 $straps]]
}

# True when a cut from x0 to x1 (microns) keeps clear of every strap by the clearance
proc cut_clear_of_straps {straps x0 x1 clearance} {
  foreach strap $straps {
    lassign $strap net left right
    if {$x1 > $left - $clearance && $x0 < $right + $clearance} {
      return 0
    }
  }
  return 1
}
