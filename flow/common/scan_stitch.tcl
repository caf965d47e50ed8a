# Scan stitch by location, after global placement

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y $edge]
    }
  }
  return $flops
}

proc scan_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes the cells that drove a net which now has no load, and so on
# upstream: synthesis drives the scan outputs by buffers from a tie cell.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {![has_loads $input]} {
        remove_dead_drivers $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Moves an output port from the constant that synthesis left on it to the
# last flop of its chain. A buffer at the port stands between them, since
# that flop's output may also drive logic, and it is kept out of repair.
proc connect_scan_output {bterm net buffer_master} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  $bterm disconnect
  if {![has_loads $old]} {
    remove_dead_drivers $old
  }
  set name [$bterm getName]
  set port_net [$block findNet $name]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $name]
  } elseif {[llength [$port_net getITerms]] || [llength [$port_net getBTerms]]} {
    set port_net [odb::dbNet_create $block "${name}_port"]
  }
  $bterm connect $port_net

  set buffer_name "[string map {[ _ ] {}} $name]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# Clock gates from synthesis come with SE tied low.
proc connect_gate_enables {enable} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old eq $enable} {
      continue
    }
    $pin disconnect
    if {$old ne "NULL" && ![has_loads $old]} {
      remove_dead_drivers $old
    }
    $pin connect $enable
    incr count
  }
  return $count
}

# The scan flops are cut into bands of equal count from south to north, one
# band a chain. A chain runs east along the lower half of its band and back
# west along the upper half, so both of its ends lie near the west edge.
# Falling-edge flops go first in their chain. SDFH has only QN, so the chains
# invert at every stage.
proc scan_stitch {chains buffer_master {scan_in scan_in} {scan_out scan_out} {scan_enable scan_en}} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 2 [scan_flops]]
  set count [llength $flops]
  if {$count < $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
  }
  set enable [[$block findBTerm $scan_enable] getNet]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set order [concat [lsearch -all -inline -index 3 $order L] [lsearch -all -inline -index 3 $order H]]

    set input [$block findBTerm "$scan_in\[$chain\]"]
    set output [$block findBTerm "$scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan_stitch: no port $scan_in\[$chain\] or $scan_out\[$chain\]"
    }

    set previous [$input getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [scan_net $inst QN]
    }
    connect_scan_output $output $previous $buffer_master
    lappend lengths [llength $order]
  }

  set gates [connect_gate_enables $enable]
  puts "scan_stitch: $gates clock gates on $scan_enable"
  puts "scan_stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  return $lengths
}
