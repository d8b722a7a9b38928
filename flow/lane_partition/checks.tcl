# Held to the placed partition: every endpoint constrained, every constraint
# matching something, the banks legal and every supply pin on the grid.
set start place
source flow/common/setup.tcl
set block [ord::get_db_block]
set failures {}

# constraints
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-|not found|does nothing} $line]} { lappend failures "constraint: $line" }
}
with_output_to_variable text { check_setup -verbose }
if {[string trim $text] ne ""} { lappend failures "check_setup: [string trim $text]" }

# placement
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }

# banks
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro [$inst getName]: not fixed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro [$inst getName]: off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName]: outside the core"
  }
  foreach other $banks {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName]: overlaps [$other getName]"
    }
  }
  lappend banks $inst
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName]: unconnected" }
  }
}

foreach failure $failures { puts "FAIL $failure" }
puts "checks: [llength $failures] failures"
if {[llength $failures]} { exit 1 }
