# Flow gate of the routed top

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/flow_check.tcl

set ::clock_tree_built 1
load_stage 7_eco
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
flow_check $results/reports/route_drc.rpt
