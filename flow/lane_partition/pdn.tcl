add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails join the upright TopMetal1 straps, which are the partition's
# supply pins, through via stacks. Metal5 runs parallel to the rails, so
# straps there over the cells would only tie TopMetal1 straps together, which
# the top's TopMetal2 does, at the cost of signal tracks. Tried, they also
# blocked the rails' stacks and left rows unjoined (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 52.48 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The banks block Metal1 to Metal4 and bring their supplies up on Metal4
# stripes, so Metal5 straps cross them with a via array at each stripe.
define_pdn_grid -macro -name banks -cells $sram -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 15.12 -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
