set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set core_right [expr {[$core xMax] / double($microns)}]
set core_top [expr {[$core yMax] / double($microns)}]
set site_width 0.48
set row_height 3.78

# banks by instance name, bank 0 first
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [list [$inst getName] $inst] }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 4} { error "expected 4 SRAM banks, found [llength $banks]" }

set master [[lindex $banks 0] getMaster]
set sram_width [expr {[$master getWidth] / double($microns)}]
set sram_height [expr {[$master getHeight] / double($microns)}]

# One column against the east edge, in two pairs whose pin edges face an
# 80 um channel (bank 0 MX under bank 1 R0, bank 2 MX under bank 3 R0).
# Between the pairs the back edges keep only their two halos.
set halo 10.0
set channel 80.0
set x [expr {$core_left + floor(($core_right - $core_left - $sram_width) / $site_width) * $site_width}]
proc snap_row {y} {
  upvar core_bottom bottom row_height height
  expr {$bottom + floor(($y - $bottom) / $height) * $height}
}
set y3 [snap_row [expr {$core_top - $halo - $sram_height}]]
set y2 [snap_row [expr {$y3 - $channel - $sram_height}]]
set y1 [snap_row [expr {$y2 - 2 * $halo - $sram_height}]]
set y0 [snap_row [expr {$y1 - $channel - $sram_height}]]

foreach inst $banks y [list $y0 $y1 $y2 $y3] orientation {MX R0 MX R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-out: no rows within a halo of any bank
cut_rows -halo_width_x $halo -halo_width_y $halo
