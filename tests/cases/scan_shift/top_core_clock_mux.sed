# level: meltwater
# fails: chain 16: scan_out\[16\]
# the core clock mux ignores scan_mode, so the core tree and the partitions
# stay on the stopped core_clk while tck shifts; the select may come through
# a repair buffer on scan_mode
/ sg13g2_mux2_1 \\u_core_clock_mux\.u_cell /,/;$/s/\.S([^)]*)/.S(1'b0)/
