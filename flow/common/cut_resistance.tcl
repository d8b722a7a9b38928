# The database holds setRC.tcl's 2 ohms a via cut, a tenth of the kit's
# technology LEF, so every cut layer takes the kit's value before extraction.
set tech [ord::get_db_tech]
set lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cuts 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set type ""
    continue
  }
  if {[regexp {^END\s} $line]} {
    set layer ""
    continue
  }
  if {$layer eq ""} continue
  regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
  if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "cut layer $layer: $ohms ohms"
    incr cuts
  }
}
close $lef
if {$cuts == 0} {
  error "no cut resistance found in the kit's technology LEF"
}
