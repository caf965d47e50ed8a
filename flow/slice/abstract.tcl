# Abstract views for the top: LEF, and a timing view of one corner a session,
# timed on sign-off's parasitics of that corner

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

# Sign-off's parasitics of this corner, so that the view gives the slice
# as the top's sign-off would see it flat
read_spef $::env(SIGNOFF_SPEF)
report_parasitic_annotation

write_timing_model -corner $corner -library_name dcr_slice_$corner $results/dcr_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/dcr_slice.lef
}

# Early pin loads
source [file dirname [info script]]/../common/view_pin_loads.tcl
write_min_pin_loads $results/dcr_slice_$corner.lib BUFx2_ASAP7_75t_R Y A
