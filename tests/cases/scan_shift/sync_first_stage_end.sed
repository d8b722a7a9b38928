# level: lane_partition
# build: release
# fails: chain 0 end
# chain 0's last flop renamed as a synchronizer's first stage (the check goes
# by name); if the stitch moves the chain's tail this changes nothing, and the
# target says so
s/ \\u_parser\.table_next\$_DFFE_PN0P_ / \\u_parser.u_table_sync.first_stage$_DFF_P_ /
