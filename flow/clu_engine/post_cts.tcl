# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only measure once the tree stands, so they are read
# again before repair.
set ::clock_tree_built 1
source $::env(ENGINE_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
