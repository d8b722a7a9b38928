set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# slow for setup, fast for hold, each with the partition's view of that corner
proc read_timing_libraries {} {
  global kit
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach corner {slow fast} variable {PARTITION_SLOW_LIB PARTITION_FAST_LIB} {
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
      read_liberty -corner $corner $::env($variable)
    } else {
      puts "note: no $corner Liberty view of the partition, so paths into and out of it are not timed there"
    }
  }
  set_dont_use $::dont_use_cells
}

# the flow platform's LEFs, which sign-off reads too; the kit's names other via rules
proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PARTITION_LEF)
}

proc read_constraints {} {
  global platform
  with_output_to_variable messages { read_sdc $::env(SDC) }
  puts -nonewline $messages
  source $platform/setRC.tcl
}

proc load_stage {stage} {
  global results
  read_timing_libraries
  read_db $results/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global results
  file mkdir $results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}
