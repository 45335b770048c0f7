create_clock -name clk -period 2.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 0.4 [get_ports {d rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {d rst_n}]
set_output_delay {*}$outside -max 0.4 [get_ports q]
set_output_delay {*}$outside -min 0.0 [get_ports q]

set_propagated_clock [all_clocks]
