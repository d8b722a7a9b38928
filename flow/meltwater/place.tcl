set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
load_stage grid

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_bottom [expr {[lindex [lsort -integer [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  [$inst getBBox] yMin
}]] 0] / double($dbu)}]
set strip_top [expr {$partition_bottom - $partition_halo}]

# regions hold the cells of each group, found by instance name
proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc group_cells {prefixes excluded} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[has_prefix $name $prefixes] && ![has_prefix $name $excluded]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cells_area {cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc region_for {name cells box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f um2, in (%.1f %.1f) (%.1f %.1f)" $name [llength $cells] \
    [cells_area $cells] $x0 $y0 $x1 $y1]
}

proc pin_span {names} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set strip_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

# Each region is as wide as its cells need at the fill given, and never narrower than its pins
# and a margin on each side.
proc region_width {cells span} {
  global region_fill region_margin strip_top strip_bottom
  return [expr {max($span + 2 * $region_margin, [cells_area $cells] / $region_fill / ($strip_top - $strip_bottom))}]
}

proc centred_region {name cells x0 x1} {
  global strip_bottom strip_top
  set half [expr {[region_width $cells [expr {$x1 - $x0}]] / 2.0}]
  set centre [expr {($x0 + $x1) / 2.0}]
  region_for $name $cells [list [expr {$centre - $half}] $strip_bottom [expr {$centre + $half}] $strip_top]
}

# the sequencer's registers whose data input or output is wired to a partition's pin, with the
# span of those pins
proc registers_at {inst prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells {}
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[string first $prefix [$cell getName]] == 0 && [[$cell getMaster] isSequential]
          && [[$other getMTerm] getName] in {D Q}} {
        lappend cells $cell
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set unique {}
  foreach cell $cells {
    dict set unique [$cell getName] $cell
  }
  return [list [dict values $unique] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  $inst getName
}]]

# command and status pipeline registers
set pipeline {}
set pipeline_names {}
for {set q 0} {$q < 4} {incr q} {
  lassign [registers_at [$block findInst [lindex $partitions $q]] $sequencer_prefix] cells x0 x1
  lappend pipeline [list $q $cells $x0 $x1]
  foreach inst $cells {
    dict set pipeline_names [$inst getName] $q
  }
}

# the control next to the west-edge pins; a partition's pipeline registers stay in it when that
# partition's pins lie within its reach (partition 0)
set control {}
foreach inst [group_cells $control_prefixes {}] {
  if {![dict exists $pipeline_names [$inst getName]]} {
    lappend control $inst
  }
}
set control_right [expr {$core_left + [region_width $control 0]}]
foreach entry $pipeline {
  lassign $entry q cells x0 x1
  if {$x0 - $region_margin < $control_right} {
    lappend control {*}$cells
  } else {
    centred_region partition$q $cells $x0 $x1
  }
}
region_for control $control [list $core_left $strip_bottom [expr {$core_left + [region_width $control 0]}] $strip_top]

# each lane's elastic buffer over its pins; instance names keep the escaped brackets
for {set q 0} {$q < 4} {incr q} {
  lassign [pin_span [list lane${q}_valid "lane${q}_data\[31\]"]] x0 x1
  centred_region lane$q [group_cells [list [format {g_lane\[%d\].u_lane_elastic_buffer.} $q]] {}] $x0 $x1
}

# readout merge at the middle, over the readout pins
lassign [pin_span {readout_valid "readout_data[63]"}] x0 x1
centred_region merge [group_cells {u_readout_merge.} {}] $x0 $x1

global_placement -timing_driven -density $place_density

source $flow_dir/stitch.tcl

# a buffer at every switching port; buffer_ports passes over the resets
buffer_ports -inputs -outputs
foreach reset {core_rst_n fabric_rst_n trst_n} {
  set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_4 -net $reset -buffer_name ${reset}_input \
    -net_name ${reset}_buffered]
}

estimate_parasitics -placement
repair_design -case_ports
detailed_placement -max_displacement $max_displacement

# long boundary nets along the strip (partition pins to the west edge) want sized repeaters
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
file mkdir $results/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_limits.rpt

save_stage place
write_verilog $results/place.v
