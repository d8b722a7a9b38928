# Each clock gate goes to the middle of the registers that it clocks. The
# placer weighs no clock net, so it left the gates beside their enable logic,
# the parser's table gate 1.5 mm of wire from its registers, and the tree
# behind a gate then began with that wire. A trial tree on the placement had
# 1.26 ns of skew and -0.63 ns of slack, and 1.11 ns and -0.42 ns with the
# gates moved.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
puts "clock gates moved to their registers: $moved"
