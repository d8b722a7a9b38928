# The boundary-scan cells capture each functional input on tck, and in the
# functional mode that capture has the core period less the input budget,
# about 0.45 ns of wire on readout_ready. The TAP drives each functional
# output in EXTEST from the falling edge of tck, with half its period. Hold
# delay for the core registers behind those ports goes on their own
# branches, so the repairs keep the path from each input to its capture flop,
# and from the TAP to each output, as it is.
proc add_scan_port_path {from to} {
  set on_path [dict create]
  foreach cell [get_fanout -from $from -flat -only_cells] {
    dict set on_path [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $to -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || ![dict exists $on_path $name]} continue
    lappend ::scan_port_cells $name
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend ::scan_port_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}

proc find_scan_port_paths {} {
  set ::scan_port_cells {}
  set ::scan_port_nets {}
  set ::scan_port_captures {}
  foreach port [all_inputs] {
    set captures {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[string match u_boundary_scan.*shift_out*/D [get_full_name $pin]]} {
        lappend captures $pin
      }
    }
    if {$captures eq ""} continue
    lappend ::scan_port_captures {*}$captures
    foreach capture $captures {
      add_scan_port_path $port $capture
    }
    lappend ::scan_port_nets [get_full_name [get_nets -of_objects $port]]
  }
  foreach port [all_outputs] {
    set driven 0
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[string match u_jtag_tap.* [get_full_name $start]] || [string match u_boundary_scan.* [get_full_name $start]]} {
        add_scan_port_path $start $port
        set driven 1
      }
    }
    if {$driven} {
      lappend ::scan_port_nets [get_full_name [get_nets -of_objects $port]]
    }
  }
  set ::scan_port_cells [lsort -unique $::scan_port_cells]
  set ::scan_port_nets [lsort -unique $::scan_port_nets]
}

# Where a kept net also feeds core logic, those loads get a buffer of their
# own beside the net's driver before the tree is routed, so that their hold
# delay has a net to go on and the new buffer drives their wire.
proc split_scan_port_nets {} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach name $::scan_port_cells {
    dict set kept $name 1
  }
  set split 0
  foreach name $::scan_port_nets {
    set loads {}
    set free {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set cell [get_full_name [get_property $pin instance]]
      lappend loads $pin
      if {![dict exists $kept $cell] && ![string match u_boundary_scan.*shift_out* $cell]} {
        lappend free $pin
      }
    }
    if {$free eq "" || [llength $free] == [llength $loads]} continue
    insert_buffer -net $name -load_pins $free -buffer_cell sg13g2_buf_1 \
      -buffer_name scan_port_split_$split -net_name scan_port_split_net_$split
    set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
    set driver_inst [$block findInst [get_full_name [get_property $driver instance]]]
    if {$driver_inst ne "NULL"} {
      set buffer_pin [get_pins -of_objects [get_nets -of_objects [lindex $free 0]] -filter "direction == output"]
      [$block findInst [get_full_name [get_property $buffer_pin instance]]] setLocation {*}[$driver_inst getLocation]
    }
    incr split
  }
  puts "core loads split from $split boundary-scan nets"
}

# the marks hold for one repair only, and leave the database without them
proc keep_scan_port_paths {} {
  set_dont_touch [get_cells $::scan_port_cells]
  set_dont_touch [get_nets $::scan_port_nets]
  puts "kept from repair: [llength $::scan_port_cells] cells and [llength $::scan_port_nets] nets of the boundary-scan paths at the ports"
}

proc release_scan_port_paths {} {
  unset_dont_touch [get_cells $::scan_port_cells]
  unset_dont_touch [get_nets $::scan_port_nets]
}
