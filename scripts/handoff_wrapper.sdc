# dcr_top as one cell of a chip, functional mode (ps, fF)
# The port budgets are the top's own. They count from the mean clock
# arrival at the unit's registers, which the timing view does not hold, so
# the caller gives it per clock in clock_latency: the early and late
# arrival, from an edge at the clk port, at the register that the layout's
# SDC took for the mean.

set period 709
set port_driver BUFx2_ASAP7_75t_R
set port_load 4
set macro u_top

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk]

# Register clock
# cfg_clk is made inside the unit, so here it stands on the macro's clock
# pin beside a copy of clk. A clock defined on a pin stops the one that
# arrives there, hence the copy. Every port belongs to one of the two.
create_generated_clock -name clk_pin -source [get_ports clk] -master_clock clk -divide_by 1 \
    [get_pins $macro/clk]
create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} -add \
    [get_pins $macro/clk]
set_clock_uncertainty -setup 20 [get_clocks {clk_pin cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_pin cfg_clk}]
set_false_path -from [get_clocks {clk clk_pin}] -to [get_clocks cfg_clk]
set_false_path -from [get_clocks cfg_clk] -to [get_clocks {clk clk_pin}]
set_propagated_clock [all_clocks]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs -no_clocks]
set_load $port_load [all_outputs]

# Port budgets
# Inputs count from the reference register's late arrival for setup and
# its early arrival for hold. Outputs count from the mean of the two,
# because the reference register shares most of its clock path with the
# launching register and the common-path credit removes the rest.
proc input_budget {clock budget ports} {
    set arrival [dict get $::clock_latency $clock]
    set_input_delay -clock $clock -max [expr {$budget + [dict get $arrival late]}] $ports
    set_input_delay -clock $clock -min [dict get $arrival early] $ports
}

proc output_budget {clock budget ports} {
    set arrival [dict get $::clock_latency $clock]
    set mean [expr {([dict get $arrival early] + [dict get $arrival late]) / 2.0}]
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $ports
    set_output_delay -clock $clock -min [expr {-$mean}] $ports
}

# AXI4 manager ports
foreach manager {m0 m1} {
    set inputs [get_ports "${manager}_axi_awready ${manager}_axi_wready ${manager}_axi_bid* ${manager}_axi_bresp* ${manager}_axi_bvalid ${manager}_axi_arready ${manager}_axi_rid* ${manager}_axi_rdata* ${manager}_axi_rresp* ${manager}_axi_rlast ${manager}_axi_rvalid"]
    set outputs [get_ports "${manager}_axi_aw* ${manager}_axi_w* ${manager}_axi_bready ${manager}_axi_ar* ${manager}_axi_rready"]
    set outputs [delete_from_list $outputs [get_ports "${manager}_axi_awready ${manager}_axi_wready ${manager}_axi_arready"]]
    input_budget clk 320 $inputs
    output_budget clk 320 $outputs
}

# Barrier command and completion
input_budget clk 390 [get_ports {bar_cmd_valid bar_cmd_data* bar_done_ready}]
output_budget clk 390 [get_ports {bar_cmd_ready bar_done_valid bar_done_tag* bar_done_error}]

# Register clock phase
output_budget clk 320 [get_ports cfg_clk_phase]

# AXI4-Lite register port
input_budget cfg_clk 640 [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
output_budget cfg_clk 640 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

# Scan chain ends while scan_en is low
set scan_delay [expr {0.25 * $period}]
input_budget clk $scan_delay [get_ports {scan_in* slice_scan_in*}]
output_budget clk $scan_delay [get_ports {scan_out* slice_scan_out*}]

# Asynchronous resets
# The view times them as setup checks from the clock pin, latency
# included, so their figures here do not match a check that ignores the
# latency.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
