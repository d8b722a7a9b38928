set flow_dir flow/meltwater
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
load_stage scan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  $inst getName
}]]
set first [$block findInst [lindex $partitions 0]]
set second [$block findInst [lindex $partitions 1]]
set partition_left [expr {[[$first getBBox] xMin] / double($dbu)}]
set partition_right [expr {[[$first getBBox] xMax] / double($dbu)}]
set partition_pitch [expr {([[$second getBBox] xMin] - [[$first getBBox] xMin]) / double($dbu)}]
set last_partition_right [expr {[[[$block findInst [lindex $partitions end]] getBBox] xMax] / double($dbu)}]

# top of the partitions' TopMetal1 supply pins
set supply_top 0
foreach mterm [[$first getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set supply_top [expr {max($supply_top, [$box yMax])}]
      }
    }
  }
}
set supply_top [expr {([[$first getBBox] yMin] + $supply_top) / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, TopMetal1 in the strip, channels and margins, TopMetal2 over the die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins

# TopMetal1: a pair in the middle of every channel and at the pitch that divides the partition
# pitch, and a pair in each side margin (straps.tcl, which the floorplan's row cuts keep clear of)
source $flow_dir/straps.tcl
set pattern [tm1_strap_pattern $core_left $partition_left $partition_right $partition_pitch $last_partition_right]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch [dict get $pattern pitch] \
  -offset [dict get $pattern offset] -number_of_straps [dict get $pattern count]
set west_vdd [dict get $pattern west_vdd]
set east_vdd [dict get $pattern east_vdd]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_edge_spacing \
  -pitch [expr {$east_vdd - $west_vdd}] -offset [expr {$west_vdd - $core_left}] -number_of_straps 2 \
  -allow_out_of_core

# TopMetal2 straps end below the top of the partitions' supply pins, so that every strap, and
# every piece that a north tap cuts from one, has vias down to them
set strap_top [expr {min($core_top, $supply_top)}]
set tm2_count [expr {int(floor(($strap_top - $core_bottom - $tm2_offset - $tm2_pitch / 2.0 - $tm2_width / 2.0) \
  / $tm2_pitch)) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -spacing [expr {$tm2_pitch / 2.0 - $tm2_width}] -offset $tm2_offset -number_of_straps $tm2_count \
  -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Metal5 straps run parallel to the rails, so they get a grid of their own, or the channel
# check of the rail grid takes them for the rails' next layer and fails in the channels.
# They sit mid-row, clear of the rails' via stacks.
define_pdn_grid -name strip -voltage_domains CORE -starts_with POWER
set m5_pitch [expr {$strip_m5_rows * $row_height}]
add_pdn_stripe -grid strip -layer Metal5 -width $strip_m5_width -pitch $m5_pitch \
  -offset [expr {$row_height / 2.0}] -spacing [expr {$m5_pitch / 2.0 - $strip_m5_width}]
add_pdn_connect -grid strip -layers {Metal5 TopMetal1}

# the partitions' own TopMetal1 straps are their supply pins
define_pdn_grid -name partitions -macro -cells $partition_master -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# TopMetal2 strap centres as pdngen lays them, from the core's bottom
set strap_centres [dict create VDD {} VSS {}]
for {set index 0} {$index < $tm2_count} {incr index} {
  dict lappend strap_centres VDD [expr {$core_bottom + $tm2_offset + $index * $tm2_pitch}]
  dict lappend strap_centres VSS [expr {$core_bottom + $tm2_offset + ($index + 0.5) * $tm2_pitch}]
}

# north taps: a stub from each rail's northmost strap to the edge. Every piece of the other rail
# that a stub crosses is cut open there, vias included: the northmost strap, and the narrow
# straps that pdngen adds above it to join the ends of the TopMetal1 straps.
proc open_straps {net_name x0 x1 y0 y1} {
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMax] <= [microns $y0] || [$box yMin] >= [microns $y1]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] eq $layer && [$box xMax] > [microns $x0] && [$box xMin] < [microns $x1]} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $layer && [$box xMin] < [microns $x0] && [$box xMax] > [microns $x1]} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer $left $bottom [microns $x0] $top STRIPE
        odb::dbSBox_create $wire $layer [microns $x1] $bottom $right $top STRIPE
      }
    }
  }
}

set tm2 [$tech findLayer TopMetal2]
set taps {}
foreach fraction $north_tap_fractions {
  set centre [expr {$fraction * $die_width}]
  foreach net_name {VDD VSS} side {-1 1} {
    set x [expr {round(($centre + $side * $north_tap_spacing / 2.0) / 4.0) * 4.0}]
    set x0 [expr {$x - $tap_width / 2.0}]
    set x1 [expr {$x + $tap_width / 2.0}]
    set y0 [expr {[lindex [dict get $strap_centres $net_name] end] - $tm2_width / 2.0}]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    open_straps $other [expr {$x0 - $tap_clearance}] [expr {$x1 + $tap_clearance}] $y0 $die_height
    odb::dbSBox_create [odb::dbSWire_create [$block findNet $net_name] ROUTED] $tm2 \
      [microns $x0] [microns $y0] [microns $x1] [microns $die_height] STRIPE
    lappend taps $net_name north [list $x0 [expr {$die_height - $tap_length}] $x1 $die_height]
  }
}

# side taps: strap ends at both side edges, on the straps nearest the heights given
foreach fraction $side_tap_fractions {
  set target [expr {$fraction * $die_height}]
  foreach net_name {VDD VSS} {
    set best {}
    foreach centre [dict get $strap_centres $net_name] {
      if {$best eq "" || abs($centre - $target) < abs($best - $target)} {
        set best $centre
      }
    }
    set y0 [expr {$best - $tm2_width / 2.0}]
    set y1 [expr {$best + $tm2_width / 2.0}]
    lappend taps $net_name west [list 0 $y0 $tap_length $y1]
    lappend taps $net_name east [list [expr {$die_width - $tap_length}] $y0 $die_width $y1]
  }
}

# taps are the only supply pins
foreach net_name {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
}
foreach {net_name edge box} $taps {
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $pin $tm2 [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  $pin setPlacementStatus FIRM
  puts [format "tap %s %s: TopMetal2 (%.2f %.2f) (%.2f %.2f), centre (%.2f %.2f)" $net_name $edge $x0 $y0 $x1 $y1 \
    [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

check_power_grid -net VDD
check_power_grid -net VSS

# Every TopMetal1 strap lies where the pattern puts it, and meets each rail of its net that it
# crosses: the rail runs under the whole strap width, with a via stack up from Metal1. A row cut
# under a strap broke both (runs/strip_cuts.rst).
proc check_straps_meet_rails {pattern} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set faults {}
  set crossings 0
  set found {}
  foreach net_name {VDD VSS} {
    set straps {}
    set rails [dict create]
    set vias {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "Metal1"} {
            lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal1" && [$box getDX] == round($::tm1_width * $dbu) && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } elseif {$layer eq "Metal1"} {
          dict lappend rails [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
        }
      }
    }
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      lappend found [list $net_name [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
      dict for {level pieces} $rails {
        lassign $level r0 r1
        if {$r0 < $y0 || $r1 > $y1} continue
        set covered 0
        set touched 0
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$p1 > $x0 && $p0 < $x1} {
            set touched 1
            if {$p0 <= $x0 && $p1 >= $x1} {
              set covered 1
            }
          }
        }
        set lowest [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
        set highest [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 1}]]
        if {$x1 <= $lowest || $x0 >= $highest} continue
        if {!$touched} {
          lappend faults [format "%s strap at x %.2f-%.2f lies over a gap in the rail at y %.2f" $net_name \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$r0 / double($dbu)}]]
          continue
        }
        incr crossings
        set via_found 0
        foreach via $vias {
          lassign $via vx vy
          if {$vx > $x0 && $vx < $x1 && $vy >= $r0 && $vy <= $r1} {
            set via_found 1
            break
          }
        }
        if {!$covered || !$via_found} {
          lappend faults [format "%s strap at x %.2f-%.2f, rail at y %.2f: %s" $net_name \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$r0 / double($dbu)}] \
            [expr {$covered ? "no via" : "rail ends under the strap"}]]
        }
      }
    }
  }
  # the straps laid are the pattern's, no more and no fewer
  set expected [lmap strap [dict get $pattern straps] {format "%s %.2f %.2f" {*}$strap}]
  set laid [lmap strap $found {format "%s %.2f %.2f" {*}$strap}]
  foreach strap $expected {
    if {[lsearch -exact $laid $strap] < 0} {
      lappend faults "pattern strap $strap was not laid"
    }
  }
  foreach strap $laid {
    if {[lsearch -exact $expected $strap] < 0} {
      lappend faults "strap $strap is not in the pattern"
    }
  }
  puts [format "straps over the rails: %d straps, %d strap-rail crossings, %d faults" [llength $found] $crossings [llength $faults]]
  foreach fault [lrange $faults 0 19] {
    puts "strap fault: $fault"
  }
  if {[llength $faults] > 0 || $crossings == 0} {
    error "[llength $faults] TopMetal1 straps do not meet their rails or the pattern"
  }
}
check_straps_meet_rails $pattern

# VDD bridges over the strip's top edge. Sign-off's solver joins the strip's part of each long
# TopMetal1 strap to the rest of it only at the strap's midpoint, about 570 um up, and VSS alone has a
# TopMetal2 strap across the partitions' bottom edge. A short strap beside the VDD strap of each channel
# and side margin therefore ties the strip's top VDD strap to the first one above it (run record
# "Top grid of the 125 MHz speed grade").
set bridge_width 4.0
set bridge_margin_width 2.0
set bridge_spacing 2.0
set bridge_via_rows 6

set partition_bottom [expr {[[$first getBBox] yMin] / double($dbu)}]
set below [lmap centre [dict get $strap_centres VDD] {if {$centre < $partition_bottom} {set centre} else continue}]
set above [lmap centre [dict get $strap_centres VDD] {if {$centre > $partition_bottom} {set centre} else continue}]
set bridge_low [tcl::mathfunc::max {*}$below]
set bridge_high [tcl::mathfunc::min {*}$above]

set bridges {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  set gap_left [expr {[[[$block findInst $left] getBBox] xMax] / double($dbu)}]
  set gap_right [expr {[[[$block findInst $right] getBBox] xMin] / double($dbu)}]
  foreach strap [dict get $pattern straps] {
    lassign $strap net_name x0 x1
    if {$net_name eq "VDD" && $x0 > $gap_left && $x1 < $gap_right} {
      lappend bridges [expr {$x0 - $bridge_spacing - $bridge_width / 2.0}] $bridge_width $gap_left $x0
    }
  }
}
set west_vss_right [expr {$west_vdd + 1.5 * $tm1_width + $tm1_edge_spacing}]
lappend bridges [expr {($west_vss_right + $partition_left) / 2.0}] $bridge_margin_width $west_vss_right $partition_left
set east_vdd_left [expr {$east_vdd - $tm1_width / 2.0}]
lappend bridges [expr {($last_partition_right + $east_vdd_left) / 2.0}] $bridge_margin_width $last_partition_right $east_vdd_left

# TopVia2 arrays as pdngen makes them, one for each bridge width
set tm1 [$tech findLayer TopMetal1]
set tv2 [$tech findLayer TopVia2]
set cut [expr {[$tv2 getWidth] / double($dbu)}]
set cut_spacing [expr {[$tv2 getSpacing] / double($dbu)}]
set enclosure 0.5
proc bridge_via {width} {
  global block tm1 tm2 tv2 cut cut_spacing enclosure bridge_via_rows tm2_width
  set name [format "bridge_via6_7_%d" [microns $width]]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set columns [expr {int(floor(($width - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)))}]
  set span_x [expr {$columns * $cut + ($columns - 1) * $cut_spacing}]
  set span_y [expr {$bridge_via_rows * $cut + ($bridge_via_rows - 1) * $cut_spacing}]
  set params [odb::dbViaParams]
  $params setBottomLayer $tm1
  $params setCutLayer $tv2
  $params setTopLayer $tm2
  $params setXCutSize [microns $cut]
  $params setYCutSize [microns $cut]
  $params setXCutSpacing [microns $cut_spacing]
  $params setYCutSpacing [microns $cut_spacing]
  $params setNumCutCols $columns
  $params setNumCutRows $bridge_via_rows
  $params setXBottomEnclosure [microns [expr {($width - $span_x) / 2.0}]]
  $params setYBottomEnclosure [microns $enclosure]
  $params setXTopEnclosure [microns $enclosure]
  $params setYTopEnclosure [microns [expr {($tm2_width - $span_y) / 2.0}]]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set tm1_min_spacing [expr {[$tm1 getSpacing] / double($dbu)}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
foreach {centre width room_left room_right} $bridges {
  set x0 [expr {$centre - $width / 2.0}]
  set x1 [expr {$centre + $width / 2.0}]
  if {$x0 - $room_left < $tm1_min_spacing || $room_right - $x1 < $tm1_min_spacing} {
    error [format "bridge at x %.2f-%.2f has less than %.2f um to the shapes beside it" $x0 $x1 $tm1_min_spacing]
  }
  set y0 [expr {$bridge_low - $tm2_width / 2.0}]
  set y1 [expr {$bridge_high + $tm2_width / 2.0}]
  odb::dbSBox_create $wire $tm1 [microns $x0] [microns $y0] [microns $x1] [microns $y1] STRIPE
  foreach y [list $bridge_low $bridge_high] {
    odb::dbSBox_create $wire [bridge_via $width] [microns $centre] [microns $y] STRIPE
  }
  puts [format "bridge VDD: TopMetal1 (%.2f %.2f) (%.2f %.2f), TopVia2 at y %.2f and %.2f" $x0 $y0 $x1 $y1 \
    $bridge_low $bridge_high]
}

# both nets again, bridges included
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
