set level $::env(LEVEL)
set mode $::env(MODE)
# The hand-off file was written with all three corners loaded, and
# at_mean_arrival picks its reference register over the corners in the
# session, so the committed constraints are read with the same three.
set corners {slow typ fast}
set tolerance $::env(TOLERANCE)
set_thread_count $::env(THREADS)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}
read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
  read_spef -name $corner $::env(SPEF_$corner)
}

# the committed and the hand-off constraints, each a mode of its own
set ::clock_tree_built 1
foreach source {committed handoff} {
  set_mode $source
  foreach corner $corners {
    define_scene ${source}_$corner -mode $source -liberty $::env(LIBS_$corner) -spef $corner
  }
}
read_sdc -mode committed $::env(COMMITTED)
read_sdc -mode handoff $::env(HANDOFF)

# Sign-off propagates the clocks after reading the committed constraints, so
# this session does the same. The hand-off file must do it on its own.
set_mode committed
set_propagated_clock [all_clocks]

# {clock {worst slack in ns, timed endpoints}} of one scene and side
proc worst_by_clock {scene side} {
  set worst {}
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    dict set ends $name [get_full_name [$end pin]] 1
  }
  dict map {name slack} $worst { list $slack [dict size [dict get $ends $name]] }
}

# {port worst slack in ns} of one scene and side, from an input or to an output
proc worst_by_port {scene side} {
  set worst {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -path_delay $side -from $port -scenes $scene]
    } else {
      set ends [find_timing_paths -path_delay $side -to $port -scenes $scene]
    }
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set name [get_full_name $port]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  return $worst
}

set failed 0
set compared 0
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set committed [worst_by_clock committed_$corner $side]
    set handoff [worst_by_clock handoff_$corner $side]
    if {![dict size $committed]} {
      puts "FAIL $level $mode $corner $check: the committed constraints time no endpoint"
      set failed 1
    }
    foreach clock [lsort -unique [concat [dict keys $committed] [dict keys $handoff]]] {
      set label "$level $mode $corner $check $clock"
      incr compared
      if {![dict exists $handoff $clock]} {
        puts "FAIL $label: timed by the committed constraints only"
        set failed 1
        continue
      }
      if {![dict exists $committed $clock]} {
        puts "FAIL $label: timed by the hand-off constraints only"
        set failed 1
        continue
      }
      lassign [dict get $committed $clock] committed_slack committed_ends
      lassign [dict get $handoff $clock] handoff_slack handoff_ends
      set apart [expr {abs($handoff_slack - $committed_slack)}]
      set figures [format "worst %.4f ns committed, %.4f ns hand-off, %.1f ps apart; %d and %d endpoints" \
        $committed_slack $handoff_slack [expr {1000 * $apart}] $committed_ends $handoff_ends]
      if {$apart > $tolerance} {
        puts "FAIL $label: $figures (at most [expr {1000 * $tolerance}] ps apart)"
        set failed 1
      } elseif {$committed_ends != $handoff_ends} {
        puts "FAIL $label: $figures (the counts must match)"
        set failed 1
      } else {
        puts "PASS $label: $figures"
      }
    }

    set committed [worst_by_port committed_$corner $side]
    set handoff [worst_by_port handoff_$corner $side]
    set label "$level $mode $corner $check ports"
    set largest 0.0
    set differing {}
    foreach port [lsort -unique [concat [dict keys $committed] [dict keys $handoff]]] {
      incr compared
      if {![dict exists $committed $port] || ![dict exists $handoff $port]} {
        set timed [expr {[dict exists $committed $port] ? "committed" : "hand-off"}]
        lappend differing "$port (timed by the $timed constraints only)"
        continue
      }
      set apart [expr {abs([dict get $handoff $port] - [dict get $committed $port])}]
      set largest [expr {max($largest, $apart)}]
      if {$apart > $tolerance} {
        lappend differing [format "%s (%.4f ns committed, %.4f ns hand-off)" $port [dict get $committed $port] [dict get $handoff $port]]
      }
    }
    set figures [format "%d ports timed, largest difference %.1f ps" [dict size $committed] [expr {1000 * $largest}]]
    if {[llength $differing]} {
      puts "FAIL $label: $figures; [llength $differing] differ: [join [lrange $differing 0 9] {, }]"
      set failed 1
    } else {
      puts "PASS $label: $figures"
    }
  }
}
puts "$level $mode: $compared comparisons, [expr {$failed ? "some failed" : "all within [expr {1000 * $tolerance}] ps"}]"
exit $failed
