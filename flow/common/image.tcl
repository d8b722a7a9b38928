set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(DEF)

# cells and banks without the rails, zoomed to AREA (x0 y0 x1 y1 in um) if set
set area {}
if {[info exists ::env(AREA)]} { set area [list -area $::env(AREA)] }
save_image -width 600 {*}$area -display_option {Layers/Metal1 false} $::env(IMAGE)
