# Global route, repair on routed wires

source [file dirname [info script]]/load.tcl

load_stage 6_cts.odb 1

# M2 is crowded by the followpin rails and cell pins, M5 and M6 by straps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25
set_macro_extension 2

global_route -congestion_iterations 100 -congestion_report_file $results/7_congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
repair_design
set hold_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/7_congestion_final.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_stage 7_global_route
save_stage 7_global_route
