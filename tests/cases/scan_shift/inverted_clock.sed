# level: lane_partition
# fails: chain 0: .*the chain is 538 flops long, 539 traced
# command_valid is clocked on the falling edge, so it takes its neighbour's new
# bit in the same cycle and the chain shifts one flop short of its length
/ sg13g2_sdfrbpq_1 \\command_valid\$_DFF_PN0_ /,/;$/s/\.CLK(core_clk)/.CLK(fault_clock_n)/
s/^endmodule/ sg13g2_inv_1 fault_clock_inverter (.A(core_clk), .Y(fault_clock_n));\nendmodule/
