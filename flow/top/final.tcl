# Top hand-off views: netlist, parasitics and constraints of the routed top

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 7_eco

# The functional netlist leaves out fill, decap and taps.
write_verilog -remove_cells [concat $::platform_fillers $::platform_tap] $results/dcr_top.v
write_verilog -include_pwr_gnd $results/dcr_top_pg.v
write_sdc -no_timestamp $results/dcr_top.sdc

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $results/dcr_top.spef
