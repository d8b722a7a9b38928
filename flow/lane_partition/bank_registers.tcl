# Each bank's read register is placed at its data pin, in the first row past
# the halo: the macro's clock-to-output leaves the read path under 2 ns, which
# no wire along the channel fits into. The registers are fixed for the
# placers, so the increment logic gathers around them bit by bit.
set row_height_dbu [expr {round($row_height * $microns)}]
set site_dbu [expr {round($site_width * $microns)}]
set placed 0
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MX"} {
    set edge [expr {[$box yMax] + round($halo * $microns) - [$core yMin]}]
    set row [expr {($edge + $row_height_dbu - 1) / $row_height_dbu}]
  } else {
    set edge [expr {[$box yMin] - round($halo * $microns) - [$core yMin]}]
    set row [expr {$edge / $row_height_dbu - 1}]
  }
  set y [expr {[$core yMin] + $row * $row_height_dbu}]
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  foreach iterm [$bank getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      set flop [$load getInst]
      set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_dbu) * $site_dbu}]
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
}
puts "read registers at their pins: $placed"
