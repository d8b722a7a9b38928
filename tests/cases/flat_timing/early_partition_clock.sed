# fails: func_slow
# partition 2 takes core_clk straight from the port, ahead of the top's tree
/^ lane_partition u_partition2 /,/;$/s/\.core_clk([^)]*)/.core_clk(core_clk)/
