set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

proc read_timing_libraries {} {
  global kit
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  if {[info exists ::env(PARTITION_SLOW_LIB)] && [file exists $::env(PARTITION_SLOW_LIB)]} {
    read_liberty $::env(PARTITION_SLOW_LIB)
  } else {
    puts "note: no Liberty view of the partition, so paths into and out of it are not timed"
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
