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

# EXIT LOCKUP LATCHES
# Each exit latch launches into scan_out on the falling edge, half a cycle
# ahead of a budget that counts from the mean arrival over every register of
# the flat design, engines included, and the tree can leave the latches later
# than that mean. The latches of each leaf therefore get a buffer of their own
# beside them, driven from the net above the leaf, so that they are clocked
# by one lightly loaded buffer in place of the leaf's.
set block [ord::get_db_block]
set exit_leaves [dict create]
foreach inst [$block getInsts] {
    if {[string match scan_lockup_out_* [$inst getName]]} {
        dict lappend exit_leaves [[$inst findITerm GATE_N] getNet] $inst
    }
}
set exit_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set exit_index 0
dict for {leaf latches} $exit_leaves {
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "exit lockup: the driver of [$leaf getName] is no buffer"
    }
    set parent [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    if {$loads >= 8} {
        puts "exit lockup: [llength $latches] latches stay on [$leaf getName], since [$parent getName] has $loads loads"
        continue
    }

    set buffer [odb::dbInst_create $block $exit_buffer "clkbuf_exit_lockup_$exit_index"]
    set net [odb::dbNet_create $block "clknet_exit_lockup_$exit_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach latch $latches {
        set gate [$latch findITerm GATE_N]
        $gate disconnect
        $gate connect $net
        lassign [$latch getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $latches]}] [expr {$sum_y / [llength $latches]}]
    $buffer setPlacementStatus PLACED
    puts "exit lockup: [llength $latches] latches from [$leaf getName] to [$buffer getName] on [$parent getName]"
    incr exit_index
}
global_connect
estimate_parasitics -placement
report_clock_latency -clock clk -include_internal_latency -digits 3

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -clock clk -include_internal_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SPARE CELLS
# The groups go into the free sites only once the tree and its repair
# stand, so that neither sees them.
source $::env(SPARE_CELLS_TCL)
