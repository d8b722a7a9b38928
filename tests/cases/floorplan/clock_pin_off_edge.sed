# fails: pins south
# core_clk moved 300 um up from the south edge
/^    - core_clk + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 300360 )/
