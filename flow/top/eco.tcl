# Timing ECO on the routed top
# As at the slice, the last setup misses show only on extracted routes: the
# cells on them are resized in place and the touched nets routed again.

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 6_detail_route

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Cells before the repair
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The flow's extraction sets no via resistance, and its timer reads setup up
# to 5 ps better than sign-off on the top's input paths, so the repair keeps
# twice that in hand.
set setup_margin 10.0

remove_fillers
global_route -start_incremental
repair_timing -setup -sequence size,vt_swap -setup_margin $setup_margin -skip_cell_moves

# Hold buffers on failing setup paths
# Hold repair at the tree stage works on estimated wires and keeps a margin
# of 10 ps, so on the extracted routes some input paths hold more delay than
# hold needs, and miss setup by it. A hold buffer on a failing setup path
# comes out where the hold slack at its output, less its own delay at the
# fast corner, still keeps this margin; the buffer that costs most at the
# slow corner for each ps of hold goes first. A path counts as failing
# within the setup margin.
set hold_keep 5.0
proc hold_buffers_on_failing_paths {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} { continue }
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

proc buffer_delay {name kind} {
  set y [get_pins $name/Y]
  set a [get_pins $name/A]
  return [expr {[get_property $y arrival_${kind}_rise] - [get_property $a arrival_${kind}_rise]}]
}

# A buffer on a port's net stays, since it may be the only cell between the
# port and the logic.
proc on_port_net {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

set removed_nets {}
set kept_hold_buffers {}
for {set round 0} {$round < 200} {incr round} {
  set candidates {}
  foreach name [hold_buffers_on_failing_paths] {
    if {[on_port_net $name] || $name in $kept_hold_buffers} { continue }
    set fast [buffer_delay $name min]
    set slow [buffer_delay $name max]
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold - $fast >= $hold_keep && $fast > 0} {
      lappend candidates [list [expr {$slow / $fast}] $name $slow $fast $hold]
    }
  }
  if {![llength $candidates]} { break }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  lassign [lindex $candidates 0] ratio name slow fast hold
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend removed_nets [[$iterm getNet] getName]
    }
  }
  puts [format "eco: hold buffer %s out (%.1f ps slow, %.1f fast, hold slack %.1f)" $name $slow $fast $hold]
  remove_buffers [list $name]
  if {[$block findInst $name] ne "NULL"} {
    puts "eco: hold buffer $name could not be taken out, left in place"
    lappend kept_hold_buffers $name
  }
}

# Port buffers
# The earlier stages keep every port buffer (flow/top/port_buffers.tcl);
# this puts one back at any port that still meets logic, before the last
# sizing.
source [file dirname [info script]]/port_buffers.tcl
lappend removed_nets {*}[keep_port_buffers eco]

repair_timing -setup -sequence size,vt_swap -setup_margin $setup_margin -skip_cell_moves
detailed_placement
check_placement

# Nets of cells whose master or place changed
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
puts "eco: $changed cells changed, [llength $nets] nets to route again"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/route_drc.rpt -verbose 1

filler_placement $::platform_fillers
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage 7_eco
