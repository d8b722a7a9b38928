# level: lane_partition
# build: release
# fails: chain 0: broken
# the link from command_op[2] into command_valid is cut: its scan input floats
/ sg13g2_sdfrbpq_1 \\command_valid\$_DFF_PN0_ /,/;$/s/\.SCD(\\command_op\[2\] )/.SCD(scan_cut)/
