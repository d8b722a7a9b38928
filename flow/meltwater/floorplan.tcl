set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# partitions, west to east by instance name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 4} {
  error "expected four instances of $partition_master, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

# outline from the partition and the aspect ratio
set margin [snap $edge_margin $site_width]
set channel [snap $channel_width $site_width]
set die_width [expr {4 * $partition_width + 3 * $channel + 2 * $margin}]
set die_height [snap [expr {$die_width / $aspect_ratio}] 0.01]
set partition_y [snap [expr {$die_height - $margin - $partition_height}] 0.01]
puts [format "die %.2f x %.2f um, partition %.2f x %.2f um, channel %.2f, margin %.2f" \
  $die_width $die_height $partition_width $partition_height $channel $margin]
puts [format "strip below the partitions: %.2f um" $partition_y]

set core_left [expr {ceil($core_inset / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_inset / $row_height) * $row_height}]
set core_top [expr {$core_bottom + floor(($die_height - $core_bottom - $core_inset) / $row_height) * $row_height}]
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site

source $flow_dir/../common/tracks.tcl
set_routing_layers -signal Metal1-Metal5

# partitions in a row, ports down
set index 0
foreach inst $partitions {
  set x [expr {$margin + $index * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# Rows only in the strip, since no cell of the top belongs beside a partition.
# The strip's rows are cut into segments. Abutted cells, fillers included, join
# their well ties into one polygon the length of the row, and the kit's
# latch-up rules, which run flat at this level, take time with the square of
# that length: a quarter of the strip took 7 minutes and the whole strip
# did not finish in 3 hours (runs/top_latchup.rst).
# Each cut lies between the TopMetal1 straps that the grid lays (straps.tcl),
# clear of them by row_cut_clearance, so that every strap has its rails under
# it; a cut under a strap left it without vias to them (runs/strip_cuts.rst).
source $flow_dir/straps.tcl
set first_box [[lindex $partitions 0] getBBox]
set pattern [tm1_strap_pattern $core_left [expr {[$first_box xMin] / double($dbu)}] \
  [expr {[$first_box xMax] / double($dbu)}] \
  [expr {([[[lindex $partitions 1] getBBox] xMin] - [$first_box xMin]) / double($dbu)}] \
  [expr {[[[lindex $partitions end] getBBox] xMax] / double($dbu)}]]
set straps [dict get $pattern straps]
set strip_top [expr {$partition_y - $partition_halo}]
set segment_sites [expr {int(floor($row_segment_length / $site_width))}]
set gap_sites [expr {int(round($row_segment_gap / $site_width))}]
set segments 0
set cuts {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  if {[$box yMax] > round($strip_top * $dbu)} continue
  set start 0
  set index 0
  while {$start < $sites} {
    set count [expr {min($segment_sites, $sites - $start)}]
    set x [expr {[lindex $origin 0] + $start * [$site_object getWidth]}]
    # shorten the segment until its cut keeps clear of the straps
    while {$start + $count < $sites} {
      set cut_left [expr {($x + $count * [$site_object getWidth]) / double($dbu)}]
      if {[cut_clear_of_straps $straps $cut_left [expr {$cut_left + $gap_sites * $site_width}] $row_cut_clearance]} {
        break
      }
      incr count -1
      if {$count <= $segment_sites / 2} {
        error "no cut clear of the straps within half a segment of [format %.2f $cut_left] um"
      }
    }
    if {$start + $count < $sites} {
      lappend cuts [expr {$x + $count * [$site_object getWidth]}]
    }
    odb::dbRow_create $block ${name}_$index $site_object $x [lindex $origin 1] $orient HORIZONTAL $count [$site_object getWidth]
    incr segments
    incr index
    set start [expr {$start + $count + $gap_sites}]
  }
}
puts [format "strip rows: %d segments of at most %.1f um" $segments [expr {$segment_sites * $site_width}]]
puts "strip row cuts (um): [lmap cut [lsort -integer -unique $cuts] {format %.2f [expr {$cut / double($dbu)}]}]"

set strip_area [expr {($core_right - $core_left) * ($strip_top - $core_bottom)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock]} {
    set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "strip %.0f um2, top cells %.0f um2, strip utilization %.1f %%" \
  $strip_area $cell_area [expr {100.0 * $cell_area / $strip_area}]]

source $flow_dir/pins.tcl

save_stage floorplan
