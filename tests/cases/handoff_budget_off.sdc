# Link input budget 5 ps off its sign-off entry (ps)
create_clock -name clk -period 709 [get_ports clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 420 [get_ports in_valid]
set_input_delay {*}$outside -min 0 [get_ports in_valid]
set_output_delay {*}$outside -max 350 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]
