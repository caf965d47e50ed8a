# dcr_top, functional mode (ps, fF)

set period 709
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk]

# Register clock
# The cfg_clk root gate opens in every other cycle, so its output carries
# clk's rising edge 1, falling edge 2 and next rising edge 5: a 1418 ps
# period whose high phase is half a clk period. The gate is found by its
# wrapper instance.
set cfg_clk_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cfg_gate*]
if {[llength $cfg_clk_gate] != 1} {
    error "expected one cfg_clk root gate, found [llength $cfg_clk_gate]"
}
create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins -of_objects $cfg_clk_gate -filter "direction == output"]
set_clock_uncertainty -setup 20 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Mode
# Scan shift is off in this mode, and every clock gate's test enable with it.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port electrical
set driven [get_ports {rst_n cfg_rst_n scan_en scan_in* slice_scan_in* bar_cmd_valid bar_cmd_data* bar_done_ready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_driving_cell -lib_cell $port_driver -pin Y $driven
foreach manager {m0 m1} {
    set_driving_cell -lib_cell $port_driver -pin Y [get_ports "${manager}_axi_awready ${manager}_axi_wready ${manager}_axi_bid* ${manager}_axi_bresp* ${manager}_axi_bvalid ${manager}_axi_arready ${manager}_axi_rid* ${manager}_axi_rdata* ${manager}_axi_rresp* ${manager}_axi_rlast ${manager}_axi_rvalid"]
}
set_load $port_load [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
# Synthesis reads this file through dcr_top.synth.sdc, which sets
# port_margin. Everywhere else it is zero.
if {![info exists port_margin]} {
    set port_margin 0
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# AXI4 manager ports, next to the L2 crossbar
foreach manager {m0 m1} {
    set inputs [get_ports "${manager}_axi_awready ${manager}_axi_wready ${manager}_axi_bid* ${manager}_axi_bresp* ${manager}_axi_bvalid ${manager}_axi_arready ${manager}_axi_rid* ${manager}_axi_rdata* ${manager}_axi_rresp* ${manager}_axi_rlast ${manager}_axi_rvalid"]
    set outputs [get_ports "${manager}_axi_aw* ${manager}_axi_w* ${manager}_axi_bready ${manager}_axi_ar* ${manager}_axi_rready"]
    set outputs [delete_from_list $outputs [get_ports "${manager}_axi_awready ${manager}_axi_wready ${manager}_axi_arready"]]
    set_input_delay {*}$outside -max [expr {320 + $port_margin}] $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max [expr {320 + $port_margin}] $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Barrier command and completion, from the command processor across the die
set barrier_inputs [get_ports {bar_cmd_valid bar_cmd_data* bar_done_ready}]
set barrier_outputs [get_ports {bar_cmd_ready bar_done_valid bar_done_tag* bar_done_error}]
set_input_delay {*}$outside -max [expr {390 + $port_margin}] $barrier_inputs
set_input_delay {*}$outside -min 0 $barrier_inputs
set_output_delay {*}$outside -max [expr {390 + $port_margin}] $barrier_outputs
set_output_delay {*}$outside -min 0 $barrier_outputs

# Register clock phase
set_output_delay {*}$outside -max [expr {320 + $port_margin}] [get_ports cfg_clk_phase]
set_output_delay {*}$outside -min 0 [get_ports cfg_clk_phase]

# AXI4-Lite register port on cfg_clk
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$outside_cfg -max 640 $register_inputs
set_input_delay {*}$outside_cfg -min 0 $register_inputs
set_output_delay {*}$outside_cfg -max 640 $register_outputs
set_output_delay {*}$outside_cfg -min 0 $register_outputs

# Scan chain ends while scan_en is low, at the shift share of the period
set scan_delay [expr {0.25 * $period}]
set scan_inputs [get_ports {scan_in* slice_scan_in*}]
set scan_outputs [get_ports {scan_out* slice_scan_out*}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Asynchronous resets
# rst_n and cfg_rst_n are asserted at any time and released through the
# reset synchronizers, so they have no clock. Their assertion must reach
# every synchronizer within one core period, and their release needs no
# hold check because the second synchronizer stage takes a late edge.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
