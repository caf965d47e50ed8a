# Power of every leaf cell of the top and its slices over one window, with
# the timer's group of each, as TSV lines: instance, group, watts
# Reads the same inputs as power_report.tcl and writes POWER_INSTANCES.

source [file dirname [info script]]/../flow/common/platform.tcl

set slices {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
read_platform_liberty typical
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier dcr_top
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/dcr_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
read_vcd -nets -scope top_tb/dut -begin_time $::env(POWER_BEGIN_PS) -end_time $::env(POWER_END_PS) $::env(POWER_VCD)

# Groups as the timer forms them: the SRAMs, then cells whose every output
# is a clock, then cells with state, then the rest
proc power_group {cell} {
  if {[get_property $cell ref_name] in $::platform_macros} {
    return Macro
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] && ![string match *0* [lmap pin $outputs { sta::is_clock $pin }]]} {
    return Clock
  }
  if {[get_property [get_property $cell liberty_cell] is_sequential]} {
    return Sequential
  }
  return Combinational
}

set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
set output [open $::env(POWER_INSTANCES) w]
foreach cell $leaves {
  set power [sta::instance_power $cell [sta::cmd_scene]]
  puts $output "[get_full_name $cell]\t[power_group $cell]\t[lindex $power 3]"
}
close $output
puts "[llength $leaves] cells written"
