# level: meltwater
# fails: ahb_hreadyout is x
# the AHB slave's state register loses its fabric reset
/ sg13g2_sdfrbpq_1 \\u_ahb_slave\.state\[[0-9]\]\$_DFFE_PN0P_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
