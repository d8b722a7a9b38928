# level: lane_partition
# fails: status_busy is x
# status_busy loses its reset, and holds its x while no command comes
/ sg13g2_sdfrbpq_1 \\status_busy\$_DFFE_PN0P_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
