# CLOCK
set clk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# scan_en and test_mode stay free so that their own paths are timed; a constant
# inserted enable in every mode would leave them untimed.

source constraints/clu_engine/budgets.sdc
