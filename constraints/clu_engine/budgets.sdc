# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Each delay is the share of the cycle spent outside the engine, counted from
# the mean clock arrival at the engine's registers. The numbers follow from
# the logic of the top around each pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane from the top: lane slice registers sit straight above the north pins.
set lane_in [get_ports {hit_data[*] hit_valid}]
set_input_delay {*}$outside -max 1.4 $lane_in
set_input_delay {*}$outside -min 0.0 $lane_in
# hit_ready feeds the lane slice's dequeue logic, which needs more time.
set_output_delay {*}$outside -max 2.5 [get_ports hit_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready]

# Records to the arbiter, which sits mid-way along the north strip.
set record_out [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$outside -max 2.0 $record_out
set_output_delay {*}$outside -min 0.0 $record_out
set_input_delay {*}$outside -max 2.0 [get_ports rec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]

# Reset from the top's synchronizer, released on clk.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# BIST handshake with the sequencer in the top's south strip.
set_input_delay {*}$outside -max 2.9 [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set bist_out [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -max 2.9 $bist_out
set_output_delay {*}$outside -min 0.0 $bist_out

# Scan and test pins take 40% of the mode's period outside, unless the mode
# file sets test_outside.
if {![info exists test_outside]} { set test_outside [expr {0.4 * $clk_period}] }
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_outside $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max $test_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
