# Every register becomes sg13g2_sdfrbpq_1 under its own name, with SCE on
# scan_en. SCD stays open until the chains are stitched after placement.
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_flops} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped registers"
