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

remove_fillers
global_route -start_incremental
repair_timing -setup -sequence size,vt_swap -setup_margin 5 -skip_cell_moves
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
