set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# every flop but the TAP's becomes its scan twin, with scan enable wired and scan data left
# for stitching after global placement
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set cell_name [$cell getName]
  if {[$cell isBlock] || ![$cell isSequential]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  if {![dict exists $scan_twins $cell_name]} {
    error "$name is a $cell_name, which has no scan twin here"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $cell_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept off the chains"

save_stage scan
