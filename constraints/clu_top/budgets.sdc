# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# HIT LANES
set clk_outside [at_mean_arrival clk]
set lane_in [get_ports {hit*_data[*] hit*_valid}]
set_input_delay {*}$clk_outside -max 3.2 $lane_in
set_input_delay {*}$clk_outside -min 0.0 $lane_in
set_output_delay {*}$clk_outside -max 3.2 [get_ports hit*_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports hit*_ready]

# CLUSTER OUTPUT
set_output_delay {*}$clk_outside -max 3.6 [get_ports {cluster_data[*] cluster_valid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {cluster_data[*] cluster_valid}]
set_input_delay {*}$clk_outside -max 3.6 [get_ports cluster_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports cluster_ready]

# SCAN AND TEST PINS
# Every mode gives them 40% of its own period outside, as the shift mode must,
# unless the mode file sets test_outside.
if {![info exists test_outside]} { set test_outside [expr {0.4 * $clk_period}] }
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -max $test_outside $test_in
set_input_delay {*}$clk_outside -min 0.0 $test_in
# scan_out keeps the mode's own 40% in layout too: the exit lockup latches
# launch it at the falling edge of clk, so half a period less is left inside
# than for the other test pins, and the layout's short test_outside would hide
# that path from repair.
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# TAP PINS
# tap_tdo is launched on the falling edge of tck and sampled on the next rising one.
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tap_tdo]

# ASYNCHRONOUS RESETS
# rst_n is asserted at any time and released through the reset synchronizers
# (and, with test_mode set, straight to the registers), so only its delay to
# the clear pins is bounded, to one period of clk. Removal at the pins is not
# a timing event here: the synchronizers order the release.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP alone; its release is bounded to 40% of tck, as the
# other TAP pins, and it has no hold check for the same reason as rst_n.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.4 * $tck_period}]
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS BETWEEN TCK AND CLK
# The TAP's start request and the BIST status cross through two-stage
# synchronizers, and the status word is read only after its synchronized done
# flag. Each crossing is bounded to one functional clk period, so that every bit
# of the word has settled before the flag can arrive, and has no hold check
# since the two clocks have no phase relation.
set crossing_bound 7.142
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $crossing_bound
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
