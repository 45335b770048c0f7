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
# the flat design, engines included. The tree reaches the south strip late,
# through chains of small buffers, so the latches of each leaf get a buffer
# of their own, driven from the net two buffers above the leaf, which clocks
# them about 0.3 ns ahead of the leaf. Three buffers up took them 0.54 ns
# ahead of the mean, past the 0.5 ns that sign-off allows a port register.
# Only buffers are climbed, so the latches keep their edge, and a net at the
# fanout limit is passed over.
set block [ord::get_db_block]
set exit_leaves [dict create]
foreach inst [$block getInsts] {
    if {[string match scan_lockup_out_* [$inst getName]]} {
        dict lappend exit_leaves [[$inst findITerm GATE_N] getNet] $inst
    }
}

proc exit_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc exit_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    return $loads
}

set exit_master [[ord::get_db] findMaster sg13g2_buf_8]
set exit_index 0
dict for {leaf latches} $exit_leaves {
    set chain {}
    set net $leaf
    while {[llength $chain] < 2} {
        set driver [exit_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend chain $net
    }
    set source ""
    foreach net [lreverse $chain] {
        if {[exit_loads $net] < 8} {
            set source $net
            break
        }
    }
    if {$source eq ""} {
        puts "exit lockup: [llength $latches] latches stay on [$leaf getName]"
        continue
    }

    set buffer [odb::dbInst_create $block $exit_master "clkbuf_exit_lockup_$exit_index"]
    set clock [odb::dbNet_create $block "clknet_exit_lockup_$exit_index"]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $clock
    foreach latch $latches {
        set gate [$latch findITerm GATE_N]
        $gate disconnect
        $gate connect $clock
    }

    # beside the source's driver, so that the long wire hangs on the new buffer
    lassign [[exit_driver $source] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "exit lockup: [llength $latches] latches from [$leaf getName] to [$buffer getName] on [$source getName], [expr {[lsearch $chain $source] + 1}] buffers up"
    incr exit_index
}
global_connect
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -clock clk -include_internal_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
