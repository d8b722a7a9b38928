# timing view of the block, one corner a session
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# A view written with several corners loaded takes the slow clock-to-output at
# every corner, which would hide hold misses at the top. The cells' Liberty is
# the one that sign-off reads (CELL_LIB_DIR, the flow platform's copy of the
# kit's), so that every view handed off names one revision.
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $::env(PARTITION_VIEW)
read_db $::env(VIEW_DB)

# constraints without the driving cell, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name meltwater_$::env(CORNER) $::env(VIEW)
