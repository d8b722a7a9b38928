# Four chains stitched by location. The registers are walked row band by row
# band, turning at each band's end, and the walk is cut into four equal runs,
# so each chain covers a strip of the partition and its links stay short.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set band [expr {round(8 * 3.78 * $microns)}]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  lassign [$inst getLocation] x y
  set row_band [expr {($y - $core_bottom) / $band}]
  set key [expr {$row_band % 2 ? -$x : $x}]
  lappend flops [list $row_band $key [$inst getName] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 3 }]

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# a synchronizer's stages must feed only each other, so none ends a chain
proc synchronizer {inst} { regexp {(reset|bit)_sync} [$inst getName] }

set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]
  while {[synchronizer [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  # the RTL ties scan_out low; the chain's tail takes the port over
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain: [llength $members] registers"
}
