# Standard-cell power of the top and its slices from one simulation window
# Reads TOP_NETLIST, TOP_SPEF, SLICE_NETLIST, SLICE_SPEF and POWER_VCD, a
# dump of the nets under top_tb/dut from POWER_BEGIN_PS to POWER_END_PS.
# Writes the power groups in watts to POWER_JSON.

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
# Activity counts over the window alone. The dump holds nets, not pins, so
# each net's signal is given to the pins on it.
read_vcd -nets -scope top_tb/dut -begin_time $::env(POWER_BEGIN_PS) -end_time $::env(POWER_END_PS) $::env(POWER_VCD)

report_power -format json > $::env(POWER_JSON)
report_power
