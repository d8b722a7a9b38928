# Every port is on the south edge, core_clk at its middle. The west half
# carries, from the west, the BIST results next to the bus column, where the
# readout engine and its BIST controller settle, then the test, command and
# lane ports of the front end. The east half carries the readout. With the
# BIST results in the east half their registers sat in the channel of banks 0
# and 1 and their wires overfilled it. With the readout in the west half as
# well, the lane and parser logic crowded the east end of the front end.
proc bus {pattern} { lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }] }

set west [concat [bus status_bist_address*] [bus status_bist_fail*] \
  scan_mode scan_en rst_n [bus scan_in*] [bus scan_out*] \
  cmd_valid [bus cmd_op*] [bus cfg_rice_k*] [bus cfg_frames*] \
  status_busy status_done status_frame status_overrun \
  lane_valid [bus lane_data*] lane_credit]
set east [concat readout_ready readout_valid readout_last [bus readout_data*]]

set die [$block getDieArea]
set edge [expr {[$die yMin] / double($microns)}]
set middle [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $microns / 0.48) * 0.48}]

# eight Metal4 tracks between pins, and room on both sides of the clock
set pitch 3.84
set clock_gap 15.36
place_pin -pin_name core_clk -layer Metal4 -location [list $middle $edge] -force_to_die_boundary
set x [expr {$middle - $clock_gap}]
foreach port [lreverse $west] {
  place_pin -pin_name $port -layer Metal4 -location [list $x $edge] -force_to_die_boundary
  set x [expr {$x - $pitch}]
}
set x [expr {$middle + $clock_gap}]
foreach port $east {
  place_pin -pin_name $port -layer Metal4 -location [list $x $edge] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
