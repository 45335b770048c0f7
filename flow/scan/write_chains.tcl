source [file join [file dirname [info script]] chains.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set design [$block getName]

# SEGMENT LENGTHS OF THE BLOCKS
# SCAN_BLOCK_CHAINS names each hardened block's definition file as
# MASTER=FILE; a block's segment counts into the chain that passes it.
set block_lengths {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
    foreach entry $::env(SCAN_BLOCK_CHAINS) {
        lassign [split $entry =] master path
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {^chain (\d+) \S+ \S+ length (\d+)$} $line -> index length]} {
                dict set block_lengths $master $index $length
            }
        }
        close $file
        if {![dict exists $block_lengths $master]} {
            utl::error SCN 20 "$path holds no chain"
        }
    }
}

# SINKS
# The scan sinks reached from a net through buffers and inverters: scan data
# pins, lockup latch inputs, a block's scan inputs and scan output ports. Each sink
# carries the number of inverters on its way.
proc scan_sinks {net inverted} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set name [$master getName]
        if {[$master isBlock]} {
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend sinks [list block $inst $index $inverted]
            }
        } elseif {$pin eq "SCD" && [scan_is_scan_flop $inst]} {
            lappend sinks [list flop $inst $inverted]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq_* $name]} {
            lappend sinks [list latch $inst $inverted]
        } elseif {[regexp {^[AB]$} $pin] && [string match sg13g2_and2_* $name]} {
            # the gate that holds a block's scan input at 0 outside shift
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend sinks {*}[scan_sinks $out $inverted]
            }
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $name]} {
            set out [[$inst findITerm [expr {[string match sg13g2_inv* $name] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                set flip [expr {[string match sg13g2_inv* $name] ? !$inverted : $inverted}]
                lappend sinks {*}[scan_sinks $out $flip]
            }
        }
    }
    return $sinks
}

# Centre of a port, an instance pin or an instance, for the length of the hops
proc scan_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_hop {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# CHAINS
set chains {}
set failures 0
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set input "scan_in\[$index\]"
    set net [[$block findBTerm $input] getNet]
    set point [scan_point [$block findBTerm $input]]
    set wire 0
    set cells {}
    set length 0
    set inverted 0
    set output ""
    set steps 0
    while {$net ne "NULL" && $output eq "" && [incr steps] < 100000} {
        set sinks [scan_sinks $net $inverted]
        if {[llength $sinks] != 1} {
            puts "SCAN-FAIL chain $index: net [$net getName] reaches [llength $sinks] scan sinks"
            incr failures
            break
        }
        set sink [lindex $sinks 0]
        set inverted [lindex $sink end]
        switch [lindex $sink 0] {
            flop {
                set inst [lindex $sink 1]
                lappend cells [list flop [$inst getName]]
                incr length
                set wire [expr {$wire + [scan_hop $point [set point [scan_point $inst]]]}]
                set net [[$inst findITerm Q] getNet]
            }
            latch {
                set inst [lindex $sink 1]
                lappend cells [list latch [$inst getName]]
                set wire [expr {$wire + [scan_hop $point [set point [scan_point $inst]]]}]
                set net [[$inst findITerm Q] getNet]
            }
            block {
                lassign $sink kind inst segment
                set master [[$inst getMaster] getName]
                if {![dict exists $block_lengths $master $segment]} {
                    utl::error SCN 21 "no definition gives the length of $master chain $segment"
                }
                set segment_length [dict get $block_lengths $master $segment]
                lappend cells [list block [$inst getName] $master $segment $segment_length]
                incr length $segment_length
                set wire [expr {$wire + [scan_hop $point [scan_point [$inst findITerm "scan_in\[$segment\]"]]]}]
                set point [scan_point [$inst findITerm "scan_out\[$segment\]"]]
                set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
            }
            port {
                set output [lindex $sink 1]
                set wire [expr {$wire + [scan_hop $point [scan_point [$block findBTerm $output]]]}]
            }
        }
    }
    if {$output eq ""} {
        puts "SCAN-FAIL chain $index: no output port reached"
        incr failures
    }
    lappend chains [list $index $input $output $length $inverted $cells [expr {$wire / double([$block getDbUnitsPerMicron])}]]
    incr index
}
if {$index == 0} {
    utl::error SCN 22 "$design has no scan_in port"
}

# DEFINITION
set file [open $::env(SCAN_CHAINS) w]
puts $file "design $design"
puts $file "chains [llength $chains]"
foreach chain $chains {
    lassign $chain index input output length inverted cells
    puts $file "chain $index $input [expr {$output eq {} ? {open} : $output}] length $length"
    if {$inverted} {
        puts $file "  inverted"
    }
    foreach cell $cells {
        puts $file "  [join $cell { }]"
    }
    puts $file "end"
}
close $file

# SEQUENTIAL CELLS
# Every flop and latch with the port that clocks it, for the chain check.
set file [open $::env(SCAN_FLOPS) w]
puts $file "name\tmaster\tclock\tscan"
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[scan_is_flop $inst]} {
        set clock [scan_flop_clock $inst]
    } elseif {[regexp {^sg13g2_dl[hl]} $name]} {
        set clock [scan_clock_root [[$inst findITerm [expr {[$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE"}]] getNet]]
    } else {
        continue
    }
    puts $file "[$inst getName]\t$name\t[expr {$clock eq {} ? {-} : $clock}]\t[scan_is_scan_flop $inst]"
}
close $file

# Hops are measured centre to centre at this level; a block's inside is not.
foreach chain $chains {
    lassign $chain index input output length inverted cells wire
    puts [format "scan: chain %2d  %-14s to %-14s %5d flops  %8.0f um of hops" $index $input $output $length $wire]
}
if {$failures} {
    utl::error SCN 23 "$failures chains are broken"
}

# NETLIST
# Written from the same database, for the shift simulation.
if {[info exists ::env(SCAN_NETLIST)]} {
    write_verilog $::env(SCAN_NETLIST)
}
