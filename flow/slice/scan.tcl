# Scan swap after the floorplan

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan_swap.tcl

load_stage 1_floorplan.odb 0

scan_swap

save_stage 2_scan
