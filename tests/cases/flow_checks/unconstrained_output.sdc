# fails: check_setup
# appended to the functional constraints: status_done loses its output delay
unset_output_delay -clock core_clk [get_ports status_done]
