# CLOCKS
set clk_period 7.142
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.21 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# MODE
# Capture cycle at speed: scan enable low, test mode on so that scan controls the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/clu_top/budgets.sdc
