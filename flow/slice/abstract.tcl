# Abstract views for the top: LEF, and a timing view of one corner a session

source [file dirname [info script]]/load.tcl

# Each corner has a session of its own, since with several loaded every view
# gets the slow clock-to-output. The clock port has no driving cell here,
# because the model would add its delay to every arc.
set corner $::env(ABSTRACT_CORNER)
set ::env(CLOCK_PORT_DRIVER) ""

read_platform_liberty [list $corner]
read_db $results/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -corner $corner -library_name dcr_slice_$corner $results/dcr_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/dcr_slice.lef
}
