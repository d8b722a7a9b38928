set_thread_count $::env(THREADS)

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# constraints on the final tree
# at_mean_arrival picks its reference register over all three corners here,
# and write_sdc keeps that register by name, so the file needs no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set out $::env(OUT)
write_sdc -digits 6 $out.raw

# write_sdc names the first corner's library in every set_driving_cell, which
# would drive the inputs from the slow library at every corner
set raw [open $out.raw]
set text [read $raw]
close $raw
set count [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text]
puts "driving cells freed of their library: $count"
set sdc [open $out w]
puts -nonewline $sdc $text
close $sdc
file delete $out.raw
