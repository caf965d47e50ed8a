# Design repair, timing repair and detailed placement

source [file dirname [info script]]/load.tcl

load_stage 4_stitch.odb 0

# Every port meets a buffer of its own before any logic, as sign-off asks.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_resize
save_stage 5_resize
write_def $results/5_resize.def
