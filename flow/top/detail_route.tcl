# Top detailed route, to M7 only

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_global_route

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/route_drc.rpt -verbose 1

filler_placement $::platform_fillers
global_connect
check_placement

# Without -for_timing the extraction reaches timing only through a SPEF,
# and every wire would take no time.
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules

# Slice pins trimmed on the extracted clock wires
source [file dirname [info script]]/clock_balance.tcl
trim_slice_pins

report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_latency
report_clock_balance $results/reports/clock_balance_routed.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $results/reports/route_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/reports/route_hold_paths.txt
save_stage 6_detail_route
