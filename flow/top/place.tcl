# Top placement, scan stitch and electrical repair

source [file dirname [info script]]/load.tcl
load_stage 2_pdn
set_platform_dont_use

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# The spine is mostly wiring, so the density target only keeps cells from
# piling up at the pin fields of the slices and the south pins.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Scan chains
source [file dirname [info script]]/../common/scan_stitch.tcl
set chain_lengths [scan_stitch 8 $::platform_port_buffer]

# The stitch puts each chain's output buffer at the west edge of the core,
# where the slice has its pins. Here the ports are on the south edge, so
# the buffers go to them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set buffer [$block findInst "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
  if {![string match scan_out* [$bterm getName]] || $buffer eq "NULL"} { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
}
global_placement -incremental -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Reports
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $results/reports/place_paths.txt
save_stage 3_place
