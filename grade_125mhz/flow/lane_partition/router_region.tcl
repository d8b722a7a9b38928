# The bank router stays in a strip along the west edge of the bus column,
# beside all four banks. Release 1.1's placer found the column for it unaided,
# with the readout engine in the channel between banks 0 and 1. The grade's
# netlist at 8.0 ns was placed the other way round, and the router's requests
# to all four banks then crossed into that channel from its west end, 558 nets
# against 368 tracks, and global routing failed
# (runs/grade_125mhz_carry_loop.rst). The router's cells fill the strip to
# about half, and the rest of the column stays open to the other cells.
set router_fill 0.5
set router {}
set router_area 0
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] ne "u_router"} continue
  lappend router $inst
  set master [$inst getMaster]
  set router_area [expr {$router_area + [$master getWidth] * double([$master getHeight])}]
}

set bank0 [[lindex $banks 0] getBBox]
set strip_bottom [expr {[$bank0 yMin] - round($halo * $microns)}]
set strip_height [expr {[$core yMax] - $strip_bottom}]
set strip_width [expr {round($router_area / $router_fill / $strip_height)}]
set column [odb::dbRegion_create $block bus_column]
$column setRegionType INCLUSIVE
odb::dbBox_create $column [$core xMin] $strip_bottom [expr {[$core xMin] + $strip_width}] [$core yMax]
set group [odb::dbGroup_create $column bus_column]
foreach inst $router { $group addInst $inst }
puts [format "region bus_column: %d cells, %.0f um wide" [llength $router] [expr {$strip_width / double($microns)}]]
