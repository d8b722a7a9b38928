# The head of the pipeline (lane buffer, parser, prefix sum) and the
# partition's own command, status and reset logic stay in the region below
# bank 0, next to their pins. Left free, the placer strung the front end up
# the bus column, whose upright tracks beside bank 0 then had to carry its nets
# as well as the banks' buses, and global routing overflowed there. The bank
# channels get no region, because cells that later steps add can't enter one
# and the channels' own buffers then crowded their mouths.
set front_end {u_lane_buffer u_parser u_prefix_sum u_reset_sync}

set bank0 [[lindex $banks 0] getBBox]
set region [odb::dbRegion_create $block front_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$bank0 yMin] - round($halo * $microns)}]
set group [odb::dbGroup_create $region front_end]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  # cells of the partition's own level have no module in their names
  set module [lindex [split [$inst getName] .] 0]
  if {$module in $front_end || ![string match u_* $module]} { $group addInst $inst }
}
puts "region front_end: [llength [$group getInsts]] cells"
