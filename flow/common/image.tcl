set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(DEF)

# cells, banks and the TopMetal1 straps, without the rails and signal wires,
# zoomed to AREA (x0 y0 x1 y1 in um) if set
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1} {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(AREA)]} { lappend options -area $::env(AREA) }
save_image -width 600 {*}$options $::env(IMAGE)
