# level: meltwater
# runs: reset_x_idle
# fails: ahb_hreadyout is x
# the AHB slave's record of a data phase keeps its start value, which HREADY held low leaves unknown
/ sg13g2_sdfrbpq_1 \\u_ahb_slave\.data_phase\$_DFFE_PP_ /,/;$/s/\.D([^)]*)/.D(\\u_ahb_slave.data_phase )/
