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

# ENGINE BRANCHES
# The tree builder balances each engine's clk pin against the top's
# registers by the insertion delay of the engine's view, but the top's
# register tree came out deeper than it aimed: flat, the engines' registers
# arrived 2.52 ns on the mean against the top's 2.75 (slow corner, release
# 1.1). The flat budgets count from the mean over both, so the top's own run
# read the scan_out paths 0.19 ns more kindly than flat, and flat skew was
# 0.456 ns. Each engine's pin is therefore delayed by buffers right at the
# pin until the pin's arrival and the view's insertion delay meet the mean
# of the top's registers, to within half a buffer. The insertion delay is
# the view's max_clock_tree_path at its least input slew.
proc engine_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set at [string first {pin("clk")} $text]
    if {$at < 0 || ![regexp -start $at {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
        utl::error FLW 933 "no max_clock_tree_path on clk in $lib"
    }
    return $value
}

# arrival (ns, latest of the session) at a pin, timing updated
proc clock_arrival {pin} {
    find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1
    return [get_property [get_pins $pin] arrival_max_rise]
}

set engine_insertion [engine_insertion $::env(CLU_ENGINE_SLOW_LIB)]
find_timing_paths -path_delay max -group_path_count 1
set top_sum 0.0
set top_count 0
foreach pin [get_pins */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match *df* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set top_sum [expr {$top_sum + $arrival}]
    incr top_count
}
set top_mean [expr {$top_sum / $top_count}]
puts [format "engine branches: mean arrival of %d top registers %.3f ns, engine insertion %.3f ns" $top_count $top_mean $engine_insertion]

set engine_master [[ord::get_db] findMaster sg13g2_buf_8]
set engine_block [ord::get_db_block]
foreach engine [lsort [lmap cell [get_cells u_engine*] {get_full_name $cell}]] {
    set pin $engine/clk
    set arrival [clock_arrival $pin]
    set added 0
    while {$added < 4} {
        set short [expr {$top_mean - $arrival - $engine_insertion}]
        set step [expr {$added ? $last_step : 0.13}]
        if {$short < $step / 2} break
        set name clkbuf_engine_[string range $engine end end]_$added
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] -buffer_name $name -net_name clknet_engine_[string range $engine end end]_$added
        set inst [$engine_block findInst [get_full_name [lindex [get_cells ${name}*] end]]]
        set box [[[$engine_block findInst $engine] findITerm clk] getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        [[$inst findITerm X] getNet] setSigType CLOCK
        estimate_parasitics -placement
        set next [clock_arrival $pin]
        set last_step [expr {$next - $arrival}]
        set arrival $next
        incr added
    }
    puts [format "engine branches: %s clk at %.3f ns after %d buffers, registers %.3f ns on the view, %.3f ns from the top's mean" \
        $engine $arrival $added [expr {$arrival + $engine_insertion}] [expr {$arrival + $engine_insertion - $top_mean}]]
}

# EXIT LOCKUP LATCHES
# Each exit latch launches into scan_out on the falling edge, half a cycle
# ahead of a budget that counts from the mean arrival over every register of
# the flat design, engines included. The tree reaches the south strip late,
# through chains of small buffers, so the latches of each leaf get a buffer
# of their own, driven from the net two buffers above the leaf, which clocks
# them about 0.3 ns ahead of the leaf. Three buffers up took them 0.54 ns
# ahead of the mean, past the 0.5 ns that sign-off allows a port register.
# Only buffers are climbed, so the latches keep their edge, and a net at the
# fanout limit is passed over. With the engine branches balanced above, the
# flat mean and the top's own fall together, so the lead that the top's run
# reads holds flat too.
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
