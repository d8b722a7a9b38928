# fails: scan flops
# one register left as a plain flop
0,/ sg13g2_sdfrbpq_1 /s/ sg13g2_sdfrbpq_1 / sg13g2_dfrbpq_1 /
