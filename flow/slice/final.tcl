# Fill, final database, DEF and netlist

source [file dirname [info script]]/load.tcl

load_stage 8_eco.odb 1

filler_placement $platform_fillers
global_connect
check_placement -verbose

save_stage 9_final
write_def $results/dcr_slice.def

# The functional netlist leaves out fill, decap and taps.
write_verilog -remove_cells [concat $platform_fillers $platform_tap] $results/dcr_slice.v
write_verilog -include_pwr_gnd $results/dcr_slice_pg.v
write_sdc -no_timestamp $results/dcr_slice.sdc

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/dcr_slice.spef
report_stage 9_final
report_clock_skew >> $results/9_final.rpt
