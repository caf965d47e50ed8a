# Input pin loads of a written timing view, for the earliest arrival
#
# A Liberty pin holds one lumped capacitance, while the port's driver sees
# the routed net behind the pin, whose resistance shields part of it. The
# driver is then faster than the lumped load makes it, by up to 1.5 ps on
# ports whose first buffer stands far inside, so the view would read hold
# better than the routed netlist does. For each input we find the lumped
# load that gives the port's driving cell the same earliest rise and fall
# arrival as the parasitics do, and write it as the lower end of the pin's
# capacitance range. The upper end stays the full load, for setup.
#
# Called after the view and the LEF are written, since the session's
# database gets a probe port and loses the port's own input delays.

proc view_early_arrival {pin} {
  with_output_to_variable report [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):[-\d.]+ f ([-\d.]+):[-\d.]+} $report -> rise fall]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  list $rise $fall
}

# The driving cell's delay at a port on its earliest path, rise and fall,
# or nothing where no path starts at the port
proc view_port_drive {port} {
  set name [get_full_name $port]
  set delays {}
  foreach edge {rise fall} {
    with_output_to_variable report [list report_checks -${edge}_from $port -path_delay min -digits 4]
    set found 0
    foreach line [split $report \n] {
      if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+) \(in\)\s*$} $line -> delay pin] && $pin eq $name} {
        lappend delays $delay
        set found 1
        break
      }
    }
    if {!$found} {
      return {}
    }
  }
  return $delays
}

proc write_min_pin_loads {lib_file driver driver_pin receiver_pin} {
  # Probe: a port with the same driving cell and a lumped load
  set block [ord::get_db_block]
  set probe_net [odb::dbNet_create $block view_load_probe]
  set probe_term [odb::dbBTerm_create $probe_net view_load_probe]
  $probe_term setIoType INPUT
  set master [[ord::get_db] findMaster $driver]
  set receiver [odb::dbInst_create $block $master view_load_receiver]
  [$receiver findITerm $receiver_pin] connect $probe_net
  set probe [get_ports view_load_probe]
  set_driving_cell -lib_cell $driver -pin $driver_pin $probe
  set_input_delay 0 -clock [get_clocks clk] $probe
  set receiver_load [get_property [get_lib_pins $driver/$receiver_pin] capacitance]

  # Drive delay against lumped load, in steps of 0.1 fF up to the largest
  # port net
  set largest 0.0
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne "" && [get_full_name $port] ne "view_load_probe"} {
      set largest [expr {max($largest, [get_property $net capacitance])}]
    }
  }
  set base [view_early_arrival $probe]
  set curve {}
  for {set step 0} {$step * 0.1 <= $largest + 0.1} {incr step} {
    set added [expr {$step * 0.1}]
    set_load $added [get_nets view_load_probe]
    set arrival [view_early_arrival [get_pins view_load_receiver/$receiver_pin]]
    lappend curve [list [expr {$added + $receiver_load}] \
      [expr {[lindex $arrival 0] - [lindex $base 0]}] [expr {[lindex $arrival 1] - [lindex $base 1]}]]
  }

  # Each port's routed drive delay, matched on the curve
  set loads [dict create]
  set changed 0
  set below 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name eq "view_load_probe"} { continue }
    set routed [view_port_drive $port]
    if {$routed eq ""} { continue }
    set found {}
    foreach target $routed column {1 2} {
      set load [lindex $curve 0 0]
      if {$target < [lindex $curve 0 $column]} {
        incr below
      }
      foreach lower [lrange $curve 0 end-1] upper [lrange $curve 1 end] {
        set low_delay [lindex $lower $column]
        set high_delay [lindex $upper $column]
        if {$target >= $low_delay && $target <= $high_delay && $high_delay > $low_delay} {
          set load [expr {[lindex $lower 0] + ($target - $low_delay) / ($high_delay - $low_delay) * 0.1}]
          break
        }
        if {$target > $high_delay} {
          set load [lindex $upper 0]
        }
      }
      lappend found $load
    }
    dict set loads $name $found
  }

  # The range's lower end in the written view
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set output {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
      set pin $pin_name
    }
    if {[dict exists $loads $pin]
        && [regexp {^(\s*)(rise|fall)_capacitance_range \(([-\d.eE+]+), ([-\d.eE+]+)\);} $line -> indent edge low high]} {
      set early [lindex [dict get $loads $pin] [expr {$edge eq "rise" ? 0 : 1}]]
      if {$early < $low} {
        set low [format %.6f $early]
        incr changed
      }
      set line "$indent${edge}_capacitance_range ($low, $high);"
    }
    lappend output $line
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "view pin loads: [dict size $loads] inputs, $changed pin edges with a lower early load, $below below the receiver's own, in $lib_file"
}
