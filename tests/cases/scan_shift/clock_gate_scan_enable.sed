# level: lane_partition
# fails: chain 1: scan_out\[1\]
# the SCE of bank 0's pipeline clock gate is tied low, so the flops behind it
# only shift when its functional enable is high, which is x from the start
/ sg13g2_slgcp_1 \\u_bank0\.u_pipe_gate\.u_cell /,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
