# level: meltwater
# fails: readout_valid is x
# readout_valid loses its core reset, and holds its x while readout_ready is low
/ sg13g2_sdfrbpq_1 \\u_readout_merge\.readout_valid\$_DFFE_PN0P_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
