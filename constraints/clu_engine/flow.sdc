# CLOCK
set clk_period 7.142
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Layout runs at the functional period with scan_en and test_mode free, so that
# shift paths get hold repair and the scan enable gets a buffer tree.

source constraints/clu_engine/budgets.sdc
