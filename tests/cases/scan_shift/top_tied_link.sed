# level: meltwater
# fails: chain 17: broken
# the fabric chain's link into the AHB slave's address[0] is tied low
/ sg13g2_sdfrbpq_1 \\u_ahb_slave\.address\[0\]\$_DFFE_PP_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/
