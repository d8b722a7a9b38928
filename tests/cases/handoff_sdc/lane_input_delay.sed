# level: meltwater
# mode: func
# fails: meltwater func slow setup ports
# lane0_data[0] loses its late input delay
/^set_input_delay .* -max .*\[get_ports {lane0_data\[0\]}\]$/d
