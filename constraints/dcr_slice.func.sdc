# dcr_slice, functional mode (ps, fF)

set period 709
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top brings the clock to the clk pin of all four instances at one
# latency, 272 to 326 ps in the routed tops so far. The figure moves every
# clock arrival in the slice alike, and the port budgets count from the mean
# arrival at the registers, so the slice's timing does not depend on it.
set slice_clock_pin_latency 274
set_clock_latency -source $slice_clock_pin_latency [get_clocks clk]

# The timing views are written without a driver on the clock port, because
# it would add its delay to every arc of the view. Set
# CLOCK_PORT_DRIVER to an empty string for them.
set clock_driver $port_driver
if {[info exists ::env(CLOCK_PORT_DRIVER)]} {
    set clock_driver $::env(CLOCK_PORT_DRIVER)
}
if {$clock_driver ne ""} {
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports clk]
}

# Mode
# Scan shift is off in this mode, and every clock gate's test enable with it.
set_case_analysis 0 [get_ports scan_en]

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
# Each figure is the outside delay, the spine's share and the wire,
# counted from the mean clock arrival at the slice's registers. The first
# layouts gave both sides 35% of the period (an outside delay of 460 ps).
# The budgets below were set once from the flat timing of both routed
# levels, giving each side its own path delay and half the flat slack, and
# are frozen. A budget that this would cut below the first one keeps it,
# and so do the scan ports, which are timed for shift in a mode of their own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, already synchronized in the spine
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Link input and job credit
set link_input [get_ports {in_valid in_kind* in_last in_data*}]
set_input_delay {*}$outside -max 415 $link_input
set_input_delay {*}$outside -min 0 $link_input
set_output_delay {*}$outside -max 350 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# Read requests
set_output_delay {*}$outside -max 460 [get_ports req_valid]
set_output_delay {*}$outside -max 380 [get_ports {req_addr* req_len*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_addr* req_len*}]
set_input_delay {*}$outside -max 370 [get_ports req_credit]
set_input_delay {*}$outside -min 0 [get_ports req_credit]

# Write beats
set_output_delay {*}$outside -max 460 [get_ports out_valid]
set_output_delay {*}$outside -max 380 [get_ports {out_first out_last out_addr* out_len* out_strb* out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_first out_last out_addr* out_len* out_strb* out_data*}]
set_input_delay {*}$outside -max 415 [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# Write responses
set responses [get_ports {rsp_valid rsp_error}]
set_input_delay {*}$outside -max 395 $responses
set_input_delay {*}$outside -min 0 $responses

# Status
set status [get_ports {st_busy st_done st_done_seq st_error}]
set_output_delay {*}$outside -max 455 $status
set_output_delay {*}$outside -min 0 $status

# Scan chain ends, timed like the link ports while scan_en is low
set_input_delay {*}$outside -max 460 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 460 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
