# Session set-up shared by the slice stages

source [file dirname [info script]]/../common/platform.tcl

set results $::env(SLICE_RESULTS)
file mkdir $results

if {[info exists ::env(SLICE_CORNERS)]} {
  set corners $::env(SLICE_CORNERS)
} else {
  set corners {slow fast}
}

# The SDC reads ::clock_tree_built to choose ideal or propagated clocks.
# scan_en is left free in the flow, so that the shift paths get hold repair
# along with the functional ones.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SLICE_SDC)
  unset_case_analysis [get_ports scan_en]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_stage {db tree_built} {
  read_platform_liberty $::corners
  read_db $::results/$db
  read_constraints $tree_built
  set_platform_rc
  set_platform_dont_use
  set_routing_layers -signal M2-M6 -clock M4-M6
}

proc save_stage {name} {
  write_db $::results/$name.odb
}

proc report_stage {name} {
  set file $::results/$name.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "$name: [exec head -4 $file | tr \n { }]"
}
