set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $::env(DB)

source flow/common/cut_resistance.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $out/${level}_nominal.spef
write_spef $nominal

# one file a corner
# Only capacitance changes between corners, and resistance stays nominal.
# The values are scaled in place and *C_UNIT stays 1 PF, because a reader
# that ignores a fractional unit would time the nominal extraction.
proc scale_capacitance {from to scale} {
  set source [open $from]
  set sink [open $to w]
  set caps 0
  while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set caps [string match {\*CAP*} $line]
      if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line -> head value tail]} {
        set line $head[format %.6g [expr {$value * $scale}]]$tail
      }
    } elseif {$caps && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line $head[format %.6g [expr {$value * $scale}]]
    }
    puts $sink $line
  }
  close $source
  close $sink
}

foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set spef $out/${level}_$corner.spef
  scale_capacitance $nominal $spef.new $scale
  file rename -force $spef.new $spef
  puts "$spef: capacitance x $scale"
}
file delete $nominal
