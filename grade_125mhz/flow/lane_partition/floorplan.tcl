source flow/common/setup.tcl

# Outline from the first synthesis: 268,300 um2 of cells with scan flops at
# 52% of the core less the banks and their halos. 1875 sites by 344 rows.
set core_width [expr {1875 * 0.48}]
set core_height [expr {344 * 3.78}]
set margin_x 4.8
set margin_y 7.56
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl
set_routing_layers -signal Metal1-Metal5

source flow/lane_partition/macros.tcl
source flow/lane_partition/pins.tcl

# scan flops go in before the grid, which the swap can't cross on this kit
source flow/lane_partition/scan_swap.tcl
source flow/lane_partition/bank_registers.tcl
source flow/lane_partition/regions.tcl
source grade_125mhz/flow/lane_partition/router_region.tcl
if {![info exists skip_grid]} { source flow/lane_partition/pdn.tcl }

write_db $results/floorplan.odb
write_def $results/floorplan.def
