# Clock procedures of the top: slice pin matching, port registers, balance report

set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set spine_center [expr {[um [[[ord::get_db_block] getDieArea] xMax]] / 2.0}]

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc put {inst x y} {
  set x [expr {$x - [um [[$inst getMaster] getWidth]] / 2.0}]
  set y [expr {floor($y / 0.27) * 0.27}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Clock pins of registers and blocks below a net, through buffers and the
# gates that synthesis added
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_gate $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The root gate of a slice, behind the delay buffers on its pin and any
# buffer that the tree builder put there
proc root_gate {slice} {
  set inst [driver_of [[$slice findITerm clk] getNet]]
  while {$inst ne "" && ![is_gate $inst] && [$inst findITerm A] ne "NULL"} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq "" || ![is_gate $inst]} {
    error "clock: no clock gate drives [$slice getName]/clk"
  }
  return $inst
}

# Slice pins at one latency
# A delay buffer goes in between the root gate and the slice pin, or the
# last one comes out again, so a link register behind the gate keeps the
# latency that the tree gave it.
proc pad_pin {iterm} {
  set block [ord::get_db_block]
  lassign [center $iterm] x y
  set name "[[$iterm getInst] getName]_clock_pad"
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block $::pad_master ${name}_$index]
  # A net named like its driving cell came out of sign-off's extraction
  # without parasitics, so nets carry a name of their own.
  set net [odb::dbNet_create $block ${name}_net_$index]
  $net setSigType CLOCK
  set input [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set side [expr {$x < $::spine_center ? 1 : -1}]
  put $buffer [expr {$x + $side * (1.5 + $index)}] [expr {$y - 0.54}]
}

proc unpad_pin {iterm} {
  set buffer [driver_of [$iterm getNet]]
  if {$buffer eq "" || ![string match *_clock_pad_* [$buffer getName]]} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  set output [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# The pins aim at the latest top register less the slice's largest
# insertion, so that the slice's latest registers meet the top's latest,
# and never below the latest pin. The aim may fall from round to round
# but never rises above the first one, so a pin that overshoots does not
# drag the others after it. The step is one buffer's delay, measured on
# the way. A pin moves when it is off its aim by more than half a step.
proc latest_top_register {} {
  set latest 0.0
  foreach sink [tree_sinks [[[ord::get_db_block] findBTerm clk] getNet]] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      set latest [expr {max($latest, [arrival $sink])}]
    }
  }
  return $latest
}

proc match_slice_pins {estimate} {
  set block [ord::get_db_block]
  set insertion_max [view_insertion max_clock_tree_path]
  set step 20.0
  set previous {}
  set first_aim ""
  for {set round 0} {$round < 8} {incr round} {
    set arrivals {}
    foreach slice [slice_instances] {
      dict set arrivals [$slice getName] [arrival [$slice findITerm clk]]
    }
    set aim [expr {max([tcl::mathfunc::max {*}[dict values $arrivals]], [latest_top_register] - $insertion_max)}]
    if {$first_aim eq ""} {
      set first_aim $aim
    }
    set aim [expr {min($aim, $first_aim)}]
    puts [format "clock: slice pins at %s, aim %.1f" $arrivals $aim]
    dict for {name value} $previous {
      set change [expr {abs([dict get $arrivals $name] - $value)}]
      if {$change > 1.0} { set step $change }
    }
    set previous {}
    dict for {name value} $arrivals {
      set pin [[$block findInst $name] findITerm clk]
      if {$aim - $value > $step / 2.0} {
        pad_pin $pin
        dict set previous $name $value
      } elseif {$value - $aim > $step / 2.0 && [unpad_pin $pin]} {
        dict set previous $name $value
      }
    }
    if {![dict size $previous]} { break }
    detailed_placement
    {*}$estimate
  }
}

# Registers reached from the functional ports through logic, forward from
# the inputs and backward from the outputs
proc cone_registers {nets forward} {
  set registers {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_gate $inst]} { continue }
      if {[$master isSequential]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} { continue }
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets $next
        }
      }
    }
  }
  return [dict values $registers]
}

proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk rst_n cfg_rst_n} || [string match *scan_* $name] || [$bterm getNet] eq "NULL"} { continue }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }
  set registers {}
  foreach register [concat [cone_registers $inputs 1] [cone_registers $outputs 0]] {
    dict set registers [$register getName] $register
  }
  return [dict values $registers]
}

# A delay buffer drives at most this many port registers. One BUFx2 on 29
# of them gave 76 ps of slew at the typical corner, over the 60 ps limit,
# and came out 42 ps late.
set port_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_delay_loads 12

proc compare_x {a b} {
  expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}
}

proc balance_port_registers {registers report_file} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach sink [tree_sinks [[$block findBTerm clk] getNet]] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      set sum [expr {$sum + [arrival $sink]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set report [open $report_file w]
  puts $report [format "mean late clock arrival at %d registers (slow): %.1f ps, %d port registers" \
    $count $mean [llength $registers]]
  set tolerance 10.0
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    set groups {}
    foreach register $registers {
      set pin [$register findITerm CLK]
      if {$mean - [arrival $pin] > $tolerance} {
        dict lappend groups [[$pin getNet] getName] $pin
      }
    }
    puts $report [format "round %d: %d leaf nets with early port registers" $round [dict size $groups]]
    if {![dict size $groups]} { break }
    dict for {net_name pins} $groups {
      set net [$block findNet $net_name]
      set pins [lsort -command compare_x $pins]
      for {set first 0} {$first < [llength $pins]} {incr first $::port_delay_loads} {
        set chunk [lrange $pins $first [expr {$first + $::port_delay_loads - 1}]]
        set name "port_clock_delay_$inserted"
        incr inserted
        set buffer [odb::dbInst_create $block $::port_delay_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set x 0.0
        set y 0.0
        foreach pin $chunk {
          lassign [center $pin] px py
          set x [expr {$x + $px / [llength $chunk]}]
          set y [expr {$y + $py / [llength $chunk]}]
          $pin disconnect
          $pin connect $output
        }
        put $buffer $x $y
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set early 0
  set late 0
  set offsets {}
  foreach register $registers {
    set offset [expr {[arrival [$register findITerm CLK]] - $mean}]
    lappend offsets [list $offset [$register getName]]
    if {$offset < -$tolerance} { incr early }
    if {$offset > $tolerance} { incr late }
  }
  set offsets [lsort -real -index 0 $offsets]
  foreach entry [concat [lrange $offsets 0 9] [lrange $offsets end-9 end]] {
    puts $report [format "%7.1f ps  %s" {*}$entry]
  }
  set offsets [lmap entry $offsets {lindex $entry 0}]
  puts $report [format "delay buffers %d, offsets %.1f to %.1f ps, %d early and %d late by more than %.0f ps" \
    $inserted [lindex $offsets 0] [lindex $offsets end] $early $late $tolerance]
  close $report
}

# Balance over both levels
# A slice's registers see its pin's arrival plus its own insertion delay,
# which its slow view gives as min_clock_tree_path and max_clock_tree_path.
proc view_insertion {kind} {
  set file [open $::env(SLICE_LIB_SLOW)]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.eE]+)}]
  if {![regexp $pattern $text -> value]} {
    error "clock: the slice's slow view has no $kind"
  }
  return $value
}

proc summary {values} {
  set values [lsort -real $values]
  set n [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [expr {$sum / $n}] [lindex $values 0] [lindex $values [expr {$n / 20}]] \
    [lindex $values [expr {$n * 19 / 20}]] [lindex $values end] $n]
}

proc report_clock_balance {file_name} {
  set block [ord::get_db_block]
  set insertion_min [view_insertion min_clock_tree_path]
  set insertion_max [view_insertion max_clock_tree_path]

  set link_pins {}
  set grouped {}
  foreach slice [slice_instances] {
    set gated [[[root_gate $slice] findITerm GCLK] getNet]
    foreach sink [tree_sinks $gated] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        dict lappend link_pins [$slice getName] $sink
        dict set grouped $sink 1
      }
    }
  }
  set spine_values {}
  foreach sink [tree_sinks [[$block findBTerm clk] getNet]] {
    if {[[[$sink getInst] getMaster] isBlock] || [dict exists $grouped $sink]} { continue }
    lappend spine_values [arrival $sink]
  }

  set balance [open $file_name w]
  puts $balance [format "slice insertion from its slow view: %.1f to %.1f ps" $insertion_min $insertion_max]
  puts $balance [format "%-22s %7s %7s %7s %7s %7s %6s" group mean low p5 p95 high sinks]
  set low_all 1e9
  set high_all -1e9
  set rows [list spine [summary $spine_values]]
  dict for {slice sinks} $link_pins {
    lappend rows "link $slice" [summary [lmap sink $sinks {arrival $sink}]]
  }
  foreach {name row} $rows {
    lassign $row mean low p5 p95 high n
    puts $balance [format "%-22s %7.1f %7.1f %7.1f %7.1f %7.1f %6d" $name $mean $low $p5 $p95 $high $n]
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
  }
  puts $balance ""
  puts $balance [format "%-22s %7s %7s %12s" point gate pin registers]
  foreach slice [slice_instances] {
    set pin [arrival [$slice findITerm clk]]
    set low [expr {$pin + $insertion_min}]
    set high [expr {$pin + $insertion_max}]
    puts $balance [format "%-22s %7.1f %7.1f %5.1f-%5.1f" [$slice getName] \
      [arrival [[root_gate $slice] findITerm CLK]] $pin $low $high]
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
  }
  puts $balance ""
  puts $balance [format "spread over both levels: %.1f ps (%.1f to %.1f)" \
    [expr {$high_all - $low_all}] $low_all $high_all]
  close $balance
}

# Slice pins on the routed clock wires
# Global route places the delay buffers a whole buffer at a time, and the
# extracted wires move the pins by a few ps more. Each delay buffer can
# still take another threshold voltage, which keeps its footprint and its
# wires, so the pins are trimmed that way, one buffer a step, for as long
# as the spread between the pins falls.
proc pad_buffers {slice} {
  set buffers {}
  set inst [driver_of [[$slice findITerm clk] getNet]]
  while {$inst ne "" && [string match *_clock_pad_* [$inst getName]]} {
    lappend buffers $inst
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return $buffers
}

proc pin_spread {} {
  set arrivals [lmap slice [slice_instances] {arrival [$slice findITerm clk]}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc trim_slice_pins {} {
  set flavors {SL L R}
  for {set round 0} {$round < 12} {incr round} {
    set arrivals {}
    foreach slice [slice_instances] {
      lappend arrivals [list [arrival [$slice findITerm clk]] $slice]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "clock: routed slice pins spread %.1f ps" $spread]

    # the latest pin one flavor faster, else the earliest one slower
    set move {}
    foreach {entry direction} [list [lindex $arrivals end] -1 [lindex $arrivals 0] 1] {
      foreach buffer [pad_buffers [lindex $entry 1]] {
        set name [[$buffer getMaster] getName]
        set index [lsearch $flavors [regsub {.*_} $name {}]]
        set next [expr {$index + $direction}]
        if {$index >= 0 && $next >= 0 && $next < [llength $flavors]} {
          set move [list $buffer $name [regsub {_[A-Z]+$} $name _[lindex $flavors $next]]]
          break
        }
      }
      if {[llength $move]} { break }
    }
    if {![llength $move]} { break }
    lassign $move buffer from to
    replace_cell [get_cells [$buffer getName]] $to
    if {[pin_spread] >= $spread} {
      replace_cell [get_cells [$buffer getName]] $from
      break
    }
    puts "clock: [$buffer getName] $from to $to"
  }
}
