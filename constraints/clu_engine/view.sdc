# CLOCK
# The timing views carry the engine's own delays only: no uncertainty and no
# source latency, which the level above adds, and no port budgets.
create_clock -name clk -period 7.142 [get_ports clk]

# ON-CHIP VARIATION
# As sign-off derates the flat level. The views' check arcs take it in, and
# their delay arcs are written without it, because the top derates a
# view's delay arcs as it derates its own cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
