# dcr_top, scan shift mode (ps, fF)

set period 10000
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# Clock
# Only clk runs. The cfg_clk root gate is held open by its test enable, so
# the register block shifts on clk as well.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk]

# Mode
# Every flop takes its scan input, and every clock gate is held open by
# its test enable.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port electrical
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell $port_driver -pin Y $inputs
set_load $port_load [all_outputs]

# Port budgets
# The tester drives and samples every port at 25% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {0.25 * $period}]

# Scan chains
set scan_inputs [get_ports {scan_in* slice_scan_in*}]
set scan_outputs [get_ports {scan_out* slice_scan_out*}]
set_input_delay {*}$outside -max $outside_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $outside_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports
set functional_inputs [get_ports {bar_* m0_axi_* m1_axi_* s_axil_*}]
set functional_inputs [delete_from_list $functional_inputs [all_outputs]]
set functional_outputs [get_ports {bar_* m0_axi_* m1_axi_* s_axil_* cfg_clk_phase}]
set functional_outputs [delete_from_list $functional_outputs [all_inputs]]
set_input_delay {*}$outside -max $outside_delay $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $outside_delay $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Asynchronous resets
# As in functional mode: no clock, assertion within one core period of
# the functional clock, and no hold check on the release because the
# second synchronizer stage takes a late edge.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
