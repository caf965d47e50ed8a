# Flow gate of the routed slice

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/flow_check.tcl

load_stage 9_final.odb 1
set_case_analysis 0 [get_ports scan_en]
flow_check $results/8_route_drc.rpt
