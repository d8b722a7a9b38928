# fails: u_bank0.u_ram.u_macro/A_CLK
# bank 0's branch taps core_clk at the port, ahead of the whole tree
/^ sg13g2_[a-z0-9_]* \\u_bank0.sram_clock_buffer /,/;$/s/\.A([^)]*)/.A(core_clk)/
