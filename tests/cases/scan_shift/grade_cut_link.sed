# level: lane_partition
# build: grade_125mhz
# fails: chain 0: broken
# the link into command_valid is cut in the 125 MHz grade's netlist: its scan input floats
/ sg13g2_sdfrbpq_1 \\command_valid\$_DFF_PN0_ /,/;$/s/\.SCD(net2977)/.SCD(scan_cut)/
