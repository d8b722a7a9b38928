set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# cells, partitions, pins and the top straps, without rails and vias; a close view of the strip
# leaves the straps out too
set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopVia2}
if {[info exists ::env(AREA)]} {
  lappend hidden TopMetal1 TopMetal2
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image -width 900 {*}$options $::env(IMAGE)
