# Netlist and parasitics estimated from placement, for flat timing before routing
# ESTIMATE_DB names a placed database and ESTIMATE_OUT the path of the
# results without suffix (.v and .spef).

source [file dirname [info script]]/../flow/common/platform.tcl

read_platform_liberty slow
read_db $::env(ESTIMATE_DB)
set_platform_rc
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).raw.spef
write_verilog $::env(ESTIMATE_OUT).v

# Flat timing reports which parasitics it read by this first line.
set input [open $::env(ESTIMATE_OUT).raw.spef]
set output [open $::env(ESTIMATE_OUT).spef w]
puts $output "// estimated from placement: $::env(ESTIMATE_DB)"
fcopy $input $output
close $input
close $output
file delete $::env(ESTIMATE_OUT).raw.spef
