# Global placement

source [file dirname [info script]]/load.tcl

load_stage 2_scan.odb 0

# The density leaves room for the scan enable tree, hold buffers and repair.
set density 0.68
global_placement -density $density -timing_driven -routability_driven

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
