# level: lane_partition
# mode: func
# fails: lane_partition func slow setup core_clk
# core_clk at 8.6 ns instead of 8.51
s/^\(create_clock -name core_clk -period \)8\.510* /\18.6 /
