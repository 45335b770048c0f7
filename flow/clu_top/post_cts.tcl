# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(CLU_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SKEW THROUGH THE HIERARCHY
# The engines' views give the insertion delay behind their clk pins; the
# skew report counts it in, so the engines' registers are compared with the
# top's own.
report_clock_skew -clock clk -include_internal_latency -digits 3
report_clock_latency -clock clk -include_internal_latency -digits 3

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -clock clk -include_internal_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
