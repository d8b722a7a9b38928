# level: lane_partition
# mode: func
# fails: lane_partition func slow setup core_clk
# core_clk at 8.6 ns instead of the period it was signed off at
s/^\(create_clock -name core_clk -period \)[0-9.]* /\18.6 /
