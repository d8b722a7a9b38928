# early timing view of the placed partition, one corner a session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# a view written with several corners loaded takes the slow clock-to-output at
# every corner, which would hide hold misses at the top
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$::env(SRAM_CORNER).lib
read_db $::env(RESULTS)/place.odb

# constraints without the driving cell, which would count into every arc
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
write_timing_model -library_name lane_partition_$corner $::env(VIEW)
