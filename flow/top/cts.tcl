# Top clock structure: trunk, root gates, balanced taps and the trees below

source [file dirname [info script]]/load.tcl
load_stage 3_place
set_platform_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc put {inst x y} {
  set x [expr {$x - [um [[$inst getMaster] getWidth]] / 2.0}]
  set y [expr {floor($y / 0.27) * 0.27}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

proc add_buffer {master name input_net x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  set output_net [odb::dbNet_create $::block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  put $buffer $x $y
  lappend ::structure $buffer
  return $output_net
}

proc move_clock_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc slice_insertion {} {
  set file [open $::env(SLICE_LIB_SLOW)]
  set text [read $file]
  close $file
  set unit [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  if {[regexp {max_clock_tree_path[^"]*"([-0-9.eE]+)"} $text -> value]} {
    return [expr {$value * $unit}]
  }
  puts "clock: the slice's slow view has no max_clock_tree_path; its insertion is taken as 0"
  return 0.0
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc group_latency {root_net} {
  set sum 0.0
  set count 0
  set low 1e9
  set high -1e9
  foreach sink [clock_sinks $root_net] {
    set latency [arrival $sink]
    if {[[[$sink getInst] getMaster] isBlock]} {
      set latency [expr {$latency + $::insertion}]
    }
    set sum [expr {$sum + $latency}]
    incr count
    set low [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $low $high $count]
}

proc pad_net {net count} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set input $net
  set base [$net getName]_pad
  set index 0
  while {[$::block findNet ${base}_$index] ne "NULL"} { incr index }
  for {set i 0} {$i < $count} {incr i} {
    set input [add_buffer $::delay_master ${base}_[expr {$index + $i}] $input \
      [expr {[um $x] + 1.0}] [um $y]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

set clock_net [[$block findBTerm clk] getNet]
set spine_center [expr {[um [[$block getDieArea] xMax]] / 2.0}]
set structure {}

# Root gates
# The gate that drives each slice's clk pin goes beside that pin, and the
# registers that make its enable go beside the gate.
set root_gates {}
foreach slice [slice_instances] {
  set slice_clock [[$slice findITerm clk] getNet]
  set gate ""
  foreach iterm [$slice_clock getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    error "clock: no clock gate drives [$slice getName]/clk"
  }
  lassign [center [$slice findITerm clk]] pin_x pin_y
  set side [expr {$pin_x < $spine_center ? 1 : -1}]
  set enables [driver_registers [[$gate findITerm ENA] getNet] 2]
  put $gate [expr {$pin_x + $side * 4.0}] $pin_y
  set row 0
  foreach register $enables {
    put $register [expr {$pin_x + $side * 8.0}] [expr {$pin_y + 0.27 * $row}]
    incr row
  }
  lappend structure $gate {*}$enables
  dict set root_gates [$slice getName] [list $gate $enables $pin_y]
}

# Each root gate drives its slice's clk pin alone, a short wire. Its link
# registers hang on a buffer beside it, so their tree can be delayed to
# meet the slice's own registers without moving the pin.
set link_nets {}
foreach {slice entry} $root_gates {
  lassign $entry gate enables pin_y
  set gated [[$gate findITerm GCLK] getNet]
  set slice_pin [[$block findInst $slice] findITerm clk]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $slice_pin} { lappend loads $iterm }
  }
  lassign [center $slice_pin] pin_x
  set side [expr {$pin_x < $spine_center ? 1 : -1}]
  set link_net [add_buffer $tap_master link_clock_$slice $gated [expr {$pin_x + $side * 6.0}] [expr {$pin_y - 0.54}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $link_net
  }
  dict set link_nets $slice $link_net
}

set south_level [lindex [dict get $root_gates u_slice_sw] 2]
set north_level [lindex [dict get $root_gates u_slice_nw] 2]
set middle_level [expr {($south_level + $north_level) / 2.0}]
set band_level 25.0

# Trunk
# clk runs from its pin up the middle of the spine. The north taps sit at
# the end of the trunk; the south taps branch off at their own level
# through two buffers that stand in for the two trunk segments above, and
# the spine's own tap drops from the same point to the south band.
set trunk [add_buffer $trunk_master clk_trunk_0 $clock_net $spine_center 8.0]
set trunk [add_buffer $trunk_master clk_trunk_1 $trunk $spine_center $south_level]
set south_branch $trunk
set trunk [add_buffer $trunk_master clk_trunk_2 $trunk $spine_center $middle_level]
set north_tap [add_buffer $trunk_master clk_tap_north $trunk $spine_center $north_level]

set south_delay [add_buffer $trunk_master clk_south_delay $south_branch [expr {$spine_center + 3.0}] $south_level]
set south_tap [add_buffer $trunk_master clk_tap_south $south_delay [expr {$spine_center - 3.0}] $south_level]

set spine_delay [add_buffer $trunk_master clk_spine_delay $south_branch $spine_center $middle_level]
set spine_tap [add_buffer $trunk_master clk_tap_spine $spine_delay $spine_center $band_level]

foreach {slice entry} $root_gates {
  lassign $entry gate enables pin_y
  set tap [expr {$pin_y > $middle_level ? $north_tap : $south_tap}]
  move_clock_pin $gate CLK $tap
  foreach register $enables {
    move_clock_pin $register CLK $tap
  }
}

# Everything else that clk drove, the spine's own gates among them, moves
# to the spine tap.
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] ne "clk_trunk_0"} {
    lappend spine_sinks [list $inst [[$iterm getMTerm] getName]]
  }
}
foreach sink $spine_sinks {
  move_clock_pin {*}$sink $spine_tap
}

# The structure is legalized once and then held.
detailed_placement
foreach inst $structure {
  $inst setPlacementStatus FIRM
}

# South taps
# The south branch is matched to the trunk above it by measurement: while
# the south gates are early by more than half a buffer, a buffer goes in
# ahead of the south tap.
proc gate_arrival {tap} {
  set sum 0.0
  set count 0
  foreach iterm [[$::block findNet $tap] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set sum [expr {$sum + [arrival $iterm]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set step 27.0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set gap [expr {[gate_arrival clk_tap_north] - [gate_arrival clk_tap_south]}]
  puts [format "clock: south gates early by %.1f ps" $gap]
  if {$gap < $step / 2.0} { break }
  pad_net [$block findNet clk_south_delay] [expr {max(1, round($gap / $step))}]
  detailed_placement
}

# Trees
# Trees are built below the taps only: on each slice's link net, on every
# other gate's output and on the spine tap. The slices' clock pins stay on
# their gates alone, so all four see the same latency.
set tree_nets [list clk_tap_spine]
set root_gate_names {}
foreach {slice entry} $root_gates {
  lappend root_gate_names [[lindex $entry 0] getName]
  lappend tree_nets [[dict get $link_nets $slice] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $root_gate_names} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::platform_clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance across the levels
# A slice's registers see its clk pin's arrival plus the insertion delay
# of its own tree, which its slow timing view gives as max_clock_tree_path.
# Each group (a slice with its link registers, or the spine's own
# registers) is measured by its mean latency, and a group that is early
# gets delay buffers at the root of its tree.
set insertion [slice_insertion]
set groups [list spine [$block findNet clk_tap_spine]]
dict for {slice net} $link_nets {
  dict set groups $slice $net
}

set target 0.0
foreach slice [slice_instances] {
  set target [expr {max($target, [arrival [$slice findITerm clk]] + $insertion)}]
}
set means {}
dict for {name net} $groups {
  lassign [group_latency $net] mean
  dict set means $name $mean
}
puts "clock: slice registers at [format %.1f $target] ps, groups at $means"
dict for {name net} $groups {
  set mean [dict get $means $name]
  set count [expr {round(($target - $mean) / $step)}]
  if {$count > 0} {
    pad_net $net $count
    puts "clock: $name padded with $count buffers for [format %.0f [expr {$target - $mean}]] ps"
  }
}
detailed_placement
estimate_parasitics -placement

set balance [open $results/reports/clock_balance.txt w]
puts $balance [format "slice insertion taken from its slow view: %.0f ps" $insertion]
puts $balance [format "%-12s %8s %8s %8s %6s" group mean low high sinks]
set low_all 1e9
set high_all -1e9
dict for {name net} $groups {
  lassign [group_latency $net] mean low high count
  puts $balance [format "%-12s %8.1f %8.1f %8.1f %6d" $name $mean $low $high $count]
  set low_all [expr {min($low_all, $low)}]
  set high_all [expr {max($high_all, $high)}]
}
foreach slice [slice_instances] {
  set pin_arrival [arrival [$slice findITerm clk]]
  puts $balance [format "slice pin %-24s %8.1f  registers %8.1f" [$slice getName] \
    $pin_arrival [expr {$pin_arrival + $insertion}]]
  set low_all [expr {min($low_all, $pin_arrival + $insertion)}]
  set high_all [expr {max($high_all, $pin_arrival + $insertion)}]
}
foreach pin {clk_tap_north clk_tap_south} {
  foreach iterm [[$block findNet $pin] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      puts $balance [format "root gate %-24s %8.1f" [[$iterm getInst] getName] [arrival $iterm]]
    }
  }
}
puts $balance [format "latency spread over both levels: %.1f ps" [expr {$high_all - $low_all}]]
close $balance

# Timing repair
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 > $results/reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/reports/cts_hold_paths.txt
save_stage 4_cts
