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
# Layout runs at the functional period with scan_en free, so that shift paths
# get hold repair and the scan enable gets a buffer tree. Shift gives the test
# pins 8 ns of its 20 ns outside, which leaves 11.8 ns inside; here they get
# 0.5 ns outside, so the scan enable tree must meet 6.4 ns, less than shift
# allows, and no exception is needed.
set test_outside 0.5

# test_mode is held at 0 because it changes only between test sessions, never
# within a functional cycle. The shift mode times it at the 20 ns period with
# 12 ns inside, which its paths into the reset selects meet by far.
set_case_analysis 0 [get_ports test_mode]

source constraints/clu_top/budgets.sdc

# QUEUE MACROS
# Hold into the queue macros read 0.14 ns less at sign-off, on extracted
# wires at the fast corner, than repair on global routes had left. Their clock
# pins get more hold uncertainty here, so repair leaves that much more.
set_clock_uncertainty -hold 0.2 [get_pins -quiet u_queue_*.u_macro/*_CLK]
