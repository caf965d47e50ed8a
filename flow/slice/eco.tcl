# Timing ECO on the routed slice
# The last setup misses appear only once the routes are extracted, so the
# cells on them are resized in place and only the nets of cells that changed
# or moved are routed again.

source [file dirname [info script]]/load.tcl

load_stage 8_detail_route.odb 1

set block [ord::get_db_block]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Cells before the repair
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Sizing and threshold swaps only, so no net is split and no cell is added
global_route -start_incremental
repair_timing -setup -sequence size,vt_swap -setup_margin 5 -skip_cell_moves
detailed_placement
check_placement

# Nets of cells whose master or place changed
set changed 0
set nets {}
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
set nets [lsort -unique $nets]
puts "eco: $changed cells changed, [llength $nets] nets to route again"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Where the router leaves a violation, typically at the pins of a resized
# cell, the whole slice is routed again from the updated guides, as the hold
# round of the route stage does.
set file [open $results/8_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  puts "eco: $violations violations, routing the slice again"
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $results/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
save_stage 8_eco
report_stage 8_eco
