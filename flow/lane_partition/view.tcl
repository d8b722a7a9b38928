# timing view of the partition, one corner a session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# A view written with several corners loaded takes the slow clock-to-output at
# every corner, which would hide hold misses at the top. The cells' Liberty is
# the one that sign-off reads (CELL_LIB_DIR, the flow platform's copy of the
# kit's), so that every view handed off names one revision.
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$::env(SRAM_CORNER).lib
read_db $::env(VIEW_DB)

# constraints without the driving cell, which would count into every arc
set ::clock_tree_built [info exists ::env(VIEW_SPEF)]
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name lane_partition_$corner $::env(VIEW)
