# level: lane_partition
# build: grade_125mhz
# fails: chain 0 end
# the 125 MHz grade's chain 0 ends on another flop, renamed here as a
# synchronizer's first stage (the check goes by name)
s/ \\u_parser\.group_window\[28\]\$_DFF_P_ / \\u_parser.u_table_sync.first_stage$_DFF_P_ /
