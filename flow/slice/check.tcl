# Flow gate of the routed slice

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/flow_check.tcl

load_stage 9_final.odb 1
set_case_analysis 0 [get_ports scan_en]

# Timing on the extracted routes, as the final stage reports it
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
flow_check $results/8_route_drc.rpt
