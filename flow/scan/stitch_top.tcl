source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]
scan_ensure_placed $block
set scan_enable [scan_input_net $block scan_en]
set exclusions [scan_excluded_patterns]
set plain_twin [lreverse $::scan_twin]

# SCAN FLOPS
# Every clk flop outside the exclusions becomes its scan twin. Flops on tck
# and the excluded ones stay plain, and are made plain again if an earlier
# step swapped them.
set flops {}
set swapped 0
foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set clock [scan_flop_clock $inst]
    if {$clock eq ""} {
        utl::error SCN 30 "the clock of $name leads to no port"
    }
    if {$clock ne "clk" || [scan_is_excluded $name $exclusions]} {
        if {[dict exists $plain_twin $master]} {
            scan_swap $inst [dict get $plain_twin $master]
        }
        puts "scan: $name stays out of the chains (clock $clock)"
        continue
    }
    if {[dict exists $::scan_twin $master]} {
        set inst [scan_swap $inst [dict get $::scan_twin $master]]
        incr swapped
    } elseif {![scan_is_scan_flop $inst]} {
        utl::error SCN 31 "$name ($master) has no scan twin"
    }
    lappend flops $inst
}
puts "scan: $swapped flops swapped, [llength $flops] on clk in the chains"

# CLOCK GATES
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [scan_clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
        scan_reconnect [$inst findITerm SCE] $scan_enable
    }
}

# ENGINES
set engines {}
for {set e 0} {$e < 4} {incr e} {
    set engine [$block findInst "u_engine$e"]
    if {$engine eq "NULL"} {
        utl::error SCN 32 "engine u_engine$e is missing"
    }
    lappend engines $engine
}

# TOP SEGMENTS
# Sixteen stripes from west to east, one a chain, so that chains 4e to 4e+3
# start above engine e. A stripe can hold flops of two lane slices far apart,
# which a snake by rows would join on every row, so each segment follows its
# nearest neighbours instead, back from the flop closest to the engine's scan
# input that it ends at.
set stripes [scan_stripes $flops 16]
set segments {}
for {set chain 0} {$chain < 16} {incr chain} {
    set engine [lindex $engines [expr {$chain / 4}]]
    lassign [scan_pin_centre [$engine findITerm "scan_in\[[expr {$chain % 4}]\]"]] x y
    lappend segments [lreverse [scan_nearest_path [lindex $stripes $chain] $x $y]]
}

# LOCKUP LATCHES
# The engine's flops are clocked later than the top's, by the engine's own
# tree, so a top flop feeding an engine flop would race it. Each crossing
# goes through a latch that is transparent while clk is low, which moves the
# hand-over to the falling edge and gives hold half a period. The latch sits
# on the top's clk net beside the engine pin it serves, so the top's tree
# clocks it with the top's latency and not the engine's: it closes on the
# same edge as the top flop that launches into it.
proc scan_lockup {block name data clock target_x target_y} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_$name"]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_tie_$name"]
    set high [odb::dbNet_create $block "scan_tie_${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    set out [odb::dbNet_create $block "scan_lockup_${name}_q"]
    [$latch findITerm Q] connect $out
    scan_place_near $latch $target_x $target_y
    lassign [$latch getLocation] x y
    scan_place_near $tie [expr {$x + [[$latch getMaster] getWidth]}] $y
    return $out
}

# SCAN INPUT GATES
# The RTL drives each engine scan input through a gate that holds it at 0
# while scan_en is low. The chain enters the engine through that gate: its
# input on the scan_in port's net moves to the lockup latch, and the gate
# stays on the engine pin, so the engine's input keeps its function outside
# shift. Repair may have put buffers or inverter pairs between the gate and
# the pin; the search goes back through them.
# The input port that drives a net through buffers and inverters alone, or
# "". Timing-driven placement can put an inverter pair behind the port.
proc scan_source_port {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc scan_gate_input {engine_in port} {
    set pin "[[$engine_in getInst] getName]/[[$engine_in getMTerm] getName]"
    set net [$engine_in getNet]
    set inverted 0
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq "NULL"} {
            utl::error SCN 33 "$pin is unconnected"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error SCN 34 "[$net getName] before $pin has no driving cell"
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$gate findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$gate findITerm A] getNet]
            continue
        }
        if {![string match sg13g2_and2_* $master]} {
            utl::error SCN 35 "[$gate getName] ($master) before $pin is no two-input AND"
        }
        if {$inverted} {
            utl::error SCN 37 "an odd number of inverters lies between [$gate getName] and $pin"
        }
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [scan_source_port [$iterm getNet]] eq $port} {
                return $iterm
            }
        }
        utl::error SCN 36 "[$gate getName] before $pin takes no input from $port"
    }
    utl::error SCN 38 "no gate found within 20 cells before $pin"
}

# CHAINS
set gap [expr {2 * [scan_row_height $block]}]
for {set chain 0} {$chain < 16} {incr chain} {
    set engine [lindex $engines [expr {$chain / 4}]]
    set segment [expr {$chain % 4}]
    set clock [[$engine findITerm clk] getNet]
    set box [$engine getBBox]

    set input [scan_input_net $block "scan_in\[$chain\]"]
    set engine_in [$engine findITerm "scan_in\[$segment\]"]
    set engine_out [$engine findITerm "scan_out\[$segment\]"]
    set gate_in [scan_gate_input $engine_in "scan_in\[$chain\]"]
    set old [$engine_out getNet]
    if {$old ne "NULL"} {
        $engine_out disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }

    set top_segment [lindex $segments $chain]
    set last [scan_link $top_segment $input $scan_enable]

    lassign [scan_pin_centre $engine_in] x y
    set into [scan_lockup $block "in_$chain" $last $clock $x [expr {[$box yMax] + $gap}]]
    scan_reconnect $gate_in $into

    set from [odb::dbNet_create $block "scan_engine_out_$chain"]
    $engine_out connect $from
    lassign [scan_pin_centre $engine_out] x y
    set exit [scan_lockup $block "out_$chain" $from $clock $x [expr {[$box yMin] - $gap}]]
    scan_drive_port $block "scan_out\[$chain\]" $exit

    puts [format "scan: chain %2d  %3d top flops, then u_engine%d segment %d" $chain [llength $top_segment] [expr {$chain / 4}] $segment]
}
