# Detailed route, hold on extracted wires, and the final route

source [file dirname [info script]]/load.tcl

load_stage 7_global_route.odb 1

set block [ord::get_db_block]

# The router starts at M2. Its short M1 jogs across a pin finger, over the
# cell's own V0, broke the deck's V0.M1.AUX.3 rule in three places.
detailed_route -output_drc $results/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Hold on extracted wires
# Extraction reads the hold of the input ports up to 18 ps worse than the
# global routes did, so hold is repaired once more on the first route. The
# slice is then routed again from the updated guides.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set hold_margin 4
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $results/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

save_stage 8_detail_route
