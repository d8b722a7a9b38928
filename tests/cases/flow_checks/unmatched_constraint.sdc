# fails: constraint
# appended to the functional constraints: a port and a pin that the partition lacks
set_input_delay 1.0 -clock core_clk [get_ports lane_word*]
set_false_path -from [get_pins u_parser.no_such_register/Q]
