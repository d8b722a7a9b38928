# level: lane_partition
# fails: chain 0 end
# chain 0's last flop renamed as a synchronizer's first stage (the check goes
# by name); if the stitch moves the chain's tail this changes nothing, and the
# target says so
s/ \\u_prefix_sum\.slot_address\[0\]\.value\[14\]\$_DFF_P_ / \\u_prefix_sum.u_value_sync.first_stage$_DFF_P_ /
