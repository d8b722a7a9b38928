# level: lane_partition
# fails: chain 0: scan_out\[0\]
# command_valid's SCE is tied low, so it takes its functional input while the chain shifts
/ sg13g2_sdfrbpq_1 \\command_valid\$_DFF_PN0_ /,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
