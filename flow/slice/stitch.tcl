# Scan stitch by location

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl

load_stage 3_place.odb 0

set chains 16
scan_stitch $chains $platform_port_buffer

save_stage 4_stitch
