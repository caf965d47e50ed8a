# dcr_top as one cell of a chip (ps, fF)
# The caller sets wrapper_mode (func or shift) and budget_file, the port
# budgets of that mode and corner at the clk pin as the hand-off gives them.

set period [dict get {func 709 shift 10000} $wrapper_mode]
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# Clocks
# cfg_clk is made inside the unit from clk, so here it starts at the clk
# port beside clk and reaches the macro's clock pin through the same driver.
create_clock -name clk -period $period [get_ports clk]
set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk]
if {$wrapper_mode eq "func"} {
    create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} -add \
        [get_ports clk]
    set_false_path -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -from [get_clocks cfg_clk] -to [get_clocks clk]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Mode
set_case_analysis [dict get {func 0 shift 1} $wrapper_mode] [get_ports scan_en]

# Derates
# The views' delay arcs carry no derate, while their setup and hold arcs
# were written with the unit's. A chip derates the macro's delay arcs as
# its own cells, here as the unit's sign-off does.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port electrical
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs -no_clocks]
set_load $port_load [all_outputs]

# Port budgets
set budgets [open $budget_file]
while {[gets $budgets line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "unparsed line in $budget_file: $line"
    }
    lassign $line port direction clock max min
    set command [dict get {input set_input_delay output set_output_delay} $direction]
    foreach side {max min} value [list $max $min] {
        if {$value ne "-"} {
            $command -clock $clock -$side $value [get_ports $port]
        }
    }
}
close $budgets

# Asynchronous resets
# The view times them as setup checks from the clock pin, latency
# included, so their figures here do not match a check that ignores the
# latency.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
