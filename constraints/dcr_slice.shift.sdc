# dcr_slice, scan shift mode (ps, fF)

set period 10000
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Same clock pin latency as in functional mode
set slice_clock_pin_latency 274
set_clock_latency -source $slice_clock_pin_latency [get_clocks clk]

# Left out of the timing views, as in functional mode
set clock_driver $port_driver
if {[info exists ::env(CLOCK_PORT_DRIVER)]} {
    set clock_driver $::env(CLOCK_PORT_DRIVER)
}
if {$clock_driver ne ""} {
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports clk]
}

# Mode
# Every flop takes its scan input, and every clock gate is held open by
# its test enable.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get 10%.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port electrical
set data_inputs [get_ports {rst_n in_valid in_kind* in_last in_data* req_credit out_credit rsp_valid rsp_error scan_in*}]
set_driving_cell -lib_cell $port_driver -pin Y $data_inputs
set_driving_cell -lib_cell $port_driver -pin Y [get_ports scan_en]
set_load $port_load [all_outputs]

# Port budgets
# The tester drives and samples every port at 25% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {0.25 * $period}]

# Scan chains
set_input_delay {*}$outside -max $outside_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Link and status ports
set link_inputs [get_ports {rst_n in_valid in_kind* in_last in_data* req_credit out_credit rsp_valid rsp_error}]
set_input_delay {*}$outside -max $outside_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

set link_outputs [get_ports {in_credit req_valid req_addr* req_len* out_valid out_first out_last out_addr* out_len* out_strb* out_data* st_busy st_done st_done_seq st_error}]
set_output_delay {*}$outside -max $outside_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
