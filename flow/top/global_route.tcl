# Top global route, repair on routed estimates, and the spine's cut

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_platform_dont_use

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $results/reports/congestion_first.rpt
estimate_parasitics -global_routing

# Slice pins at one latency
# The tree reaches the north root gates later than the south ones, since
# the clock pin is at the south edge. Delay buffers between a root gate
# and its slice pin bring the pins to one aim, measured on the globally
# routed clock wires, and the second global route takes in the new nets.
source [file dirname [info script]]/clock_balance.tcl
match_slice_pins {estimate_parasitics -global_routing}
foreach slice [slice_instances] {
  set net [[$slice findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
  }
}

# The setup repair aims 10 ps past zero, because the second global route
# and the extraction move the slack by a few ps either way. Port buffers
# stay (flow/top/port_buffers.tcl).
source [file dirname [info script]]/port_buffers.tcl
keep_port_buffers global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement

global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Spine cut
# Every route guide on M5 or M7 that crosses a horizontal line through the
# spine counts as one wire through that cut, against the tracks of the
# spine's width on that layer. The cuts are the south slices' lower edge,
# where the pin field escapes into the spine, 20 um above it, their clock
# pins and the channel between stacked slices.
set block [ord::get_db_block]
proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set south_bottom [[$block getDieArea] yMax]
set north_bottom 0
foreach slice [slice_instances] {
  set box [$slice getBBox]
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set south_bottom [expr {min($south_bottom, [$box yMin])}]
  set north_bottom [expr {max($north_bottom, [$box yMin])}]
}
set south_clock [tcl::mathfunc::min {*}[lmap slice [slice_instances] {
  lindex [center_of [$slice findITerm clk]] 1
}]]
set cuts [list pin_field [expr {$south_bottom + [dbu 0.5]}] \
  pin_escape [expr {$south_bottom + [dbu 20.0]}] south_pins $south_clock \
  channel [expr {$north_bottom - [dbu 2.0]}]]

set tech [[ord::get_db] getTech]
set report [open $results/reports/spine_cut.txt w]
puts $report [format "spine from x %.1f to %.1f um" [um $west_edge] [um $east_edge]]
puts $report [format "%-12s %8s %6s %6s %7s" cut y_um layer wires tracks]
foreach {name y} $cuts {
  foreach layer_name {M5 M7} {
    set layer [$tech findLayer $layer_name]
    set wires 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} { continue }
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} { continue }
        set box [$guide getBox]
        if {[$box yMin] < $y && [$box yMax] > $y && [$box xMax] > $west_edge && [$box xMin] < $east_edge} {
          incr wires
        }
      }
    }
    set tracks [expr {int(($east_edge - $west_edge) / double([$layer getPitch]))}]
    puts $report [format "%-12s %8.1f %6s %6d %7d  %5.1f%%" $name [um $y] $layer_name $wires $tracks \
      [expr {100.0 * $wires / $tracks}]]
  }
}
close $report

report_clock_balance $results/reports/clock_balance_global_route.txt

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $results/reports/global_route_paths.txt
save_stage 5_global_route
