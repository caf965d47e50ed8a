# Top clock tree: root gates at the slices, one tree over both levels, slice pins matched

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/scan_order.tcl
load_stage 3_place
set_platform_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set spine_center [expr {[um [[$block getDieArea] xMax]] / 2.0}]
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]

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

# Root gates
# Each slice's root gate stands beside the slice's clk pin, and the
# register that makes its enable beside the gate. That register stays on
# the balanced tree, so its other loads in the link see no early clock and
# it can stay on its scan chain. The enable path then has the period less
# the insertion below the gate, which is enough for a wire of a few
# microns.
set root_gates {}
foreach slice [slice_instances] {
  set slice_pin [$slice findITerm clk]
  set gate ""
  foreach iterm [[$slice_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "clock: no clock gate drives [$slice getName]/clk"
  }
  lassign [center $slice_pin] pin_x pin_y
  set side [expr {$pin_x < $spine_center ? 1 : -1}]
  put $gate [expr {$pin_x + $side * 3.0}] $pin_y
  set enables [driver_registers [[$gate findITerm ENA] getNet] 2]
  set row 0
  foreach register $enables {
    put $register [expr {$pin_x + $side * 6.0}] [expr {$pin_y + 0.27 * $row}]
    incr row
  }
  dict set root_gates [$slice getName] [list $gate $enables]
}
detailed_placement
dict for {slice entry} $root_gates {
  foreach inst [concat [lindex $entry 0] [lindex $entry 1]] {
    $inst setPlacementStatus FIRM
  }
}

# Tree
# One tree from clk covers the spine's registers, the link registers, every
# gate and the four slice pins. The tree builder balances gated branches
# against the rest and counts the slices' insertion delay from their slow
# view, so the spine's registers meet the slices' latest registers.
set ::clock_tree_built 1
read_top_constraints
clock_tree_synthesis -buf_list $::platform_clock_buffers -root_buf BUFx12f_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slice pins at one latency
# The tree reaches the north gates later than the south ones, since the
# clock pin is at the south edge. A slice pin that is early by more than
# half a buffer gets delay buffers between its gate and the pin, which
# leaves its link registers where the tree put them.
proc pad_pin {iterm count} {
  lassign [center $iterm] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "[[$iterm getInst] getName]_clock_pad"
    set index 0
    while {[$::block findInst ${name}_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $::block $::pad_master ${name}_$index]
    set net [odb::dbNet_create $::block ${name}_$index]
    $net setSigType CLOCK
    set input [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {$x < $::spine_center ? 1 : -1}]
    put $buffer [expr {$x + $side * (1.5 + $i)}] [expr {$y - 0.54}]
  }
}

# One buffer goes in at a time, since its delay depends on the wire to the
# pin, and the step is measured on the way.
set step 20.0
set previous {}
for {set round 0} {$round < 6} {incr round} {
  set arrivals {}
  foreach slice [slice_instances] {
    dict set arrivals [$slice getName] [arrival [$slice findITerm clk]]
  }
  puts "clock: slice pins at $arrivals"
  dict for {name value} $previous {
    if {[dict get $arrivals $name] - $value > 1.0} {
      set step [expr {[dict get $arrivals $name] - $value}]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set previous {}
  dict for {name value} $arrivals {
    if {$latest - $value > $step / 2.0} {
      pad_pin [[$block findInst $name] findITerm clk] 1
      dict set previous $name $value
    }
  }
  if {![dict size $previous]} { break }
  detailed_placement
  estimate_parasitics -placement
}
dict for {slice entry} $root_gates {
  set net [[[$block findInst $slice] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
  }
}

# Scan order
# The chains were stitched by location before the tree existed, so they
# cross between branches at every few flops. Stitched again along the
# leaves, a hop joins two flops on one leaf net almost everywhere.
scan_order 8 16
estimate_parasitics -placement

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
set insertion_min [view_insertion min_clock_tree_path]
set insertion_max [view_insertion max_clock_tree_path]

proc summary {values} {
  set values [lsort -real $values]
  set n [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [expr {$sum / $n}] [lindex $values 0] [lindex $values [expr {$n / 20}]] \
    [lindex $values [expr {$n * 19 / 20}]] [lindex $values end] $n]
}

set link_pins {}
dict for {slice entry} $root_gates {
  set gated [[[lindex $entry 0] findITerm GCLK] getNet]
  foreach sink [tree_sinks $gated] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      dict lappend link_pins $slice $sink
    }
  }
}
set grouped {}
dict for {slice sinks} $link_pins {
  foreach sink $sinks { dict set grouped $sink 1 }
}
set spine_values {}
foreach sink [tree_sinks [[$block findBTerm clk] getNet]] {
  if {[[[$sink getInst] getMaster] isBlock] || [dict exists $grouped $sink]} { continue }
  lappend spine_values [arrival $sink]
}

set balance [open $results/reports/clock_balance.txt w]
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
dict for {slice entry} $root_gates {
  set pin [arrival [[$block findInst $slice] findITerm clk]]
  set low [expr {$pin + $insertion_min}]
  set high [expr {$pin + $insertion_max}]
  puts $balance [format "%-22s %7.1f %7.1f %5.1f-%5.1f" $slice \
    [arrival [[lindex $entry 0] findITerm CLK]] $pin $low $high]
  set low_all [expr {min($low_all, $low)}]
  set high_all [expr {max($high_all, $high)}]
}
puts $balance ""
puts $balance [format "spread over both levels: %.1f ps (%.1f to %.1f)" \
  [expr {$high_all - $low_all}] $low_all $high_all]
close $balance

# Timing repair
read_top_constraints
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 5 > $results/reports/cts_hold_before.txt
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 5 > $results/reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/reports/cts_hold_paths.txt
save_stage 4_cts
