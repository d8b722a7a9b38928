# level: lane_partition
# fails: chain 0: .*the chain is 538 flops long, 539 traced
# command_valid is clocked on the falling edge, so it takes its neighbour's new
# bit in the same cycle and the chain shifts one flop short of its length
/ sg13g2_sdfrbpq_1 \\command_valid\$_DFF_PN0_ /,/;$/{
/\.CLK(/{
h
s/\.CLK([^)]*)/.CLK(fault_clock_n)/
}
}
/^endmodule/{
x
s/.*\.CLK(\([^)]*\)).*/ sg13g2_inv_1 fault_clock_inverter (.A(\1), .Y(fault_clock_n));/
G
}
