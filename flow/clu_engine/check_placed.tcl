# INPUTS
# CHECK_LEGAL is 1 once the cells are legalized: before that their rails
# cannot meet the grid and rows.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach input [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
    if {![file exists $input]} { error "check: missing input $input" }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Inside the core, fixed, on the manufacturing grid, in a strip orientation,
# and clear of each other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro $name is off the 5 nm grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 4} {
    lappend failures "[llength $macros] macros, 4 expected"
}

# NETS AT THE MACRO CUTS
# A net crosses a macro strip when it has pins both above and below it; it
# can only do so in the side channels, whose vertical tracks (Metal2 and
# Metal4, at the share CHANNEL_TRACK_USE) must hold every such net.
set strips {}
foreach inst $macros {
    lappend strips [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
}
set strips [lsort -integer -index 0 $strips]
set cuts {}
if {[llength $strips] == 4} {
    set cuts [list \
        north [lindex $strips 3 0] [lindex $strips 3 1] \
        middle [lindex $strips 1 0] [lindex $strips 2 1] \
        south [lindex $strips 0 0] [lindex $strips 0 1]]
}
set die [$block getDieArea]
set channel_west [expr {([lindex [lsort -integer [lmap inst $macros {[$inst getBBox] xMin}]] 0] - [$core xMin]) / double($dbu)}]
set channel_east [expr {([$core xMax] - [lindex [lsort -integer [lmap inst $macros {[$inst getBBox] xMax}]] end]) / double($dbu)}]
set usable [expr {$channel_west + $channel_east - 2 * $::env(MACRO_KEEPOUT_X)}]
set capacity [expr {int($usable * 2 * $::env(CHANNEL_TRACK_USE) / 0.48)}]
set cut_report [open $::env(CHECK_CUTS) w]
puts $cut_report "side_channels_um [format %.2f $channel_west] [format %.2f $channel_east]"
puts $cut_report "channel_capacity_nets $capacity"
foreach {label low high} $cuts {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set above 0
        set below 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[$box yMin] >= $high} { incr above } elseif {[$box yMax] <= $low} { incr below }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box yMax] >= $high} { incr above } elseif {[$box yMin] <= $low} { incr below }
        }
        if {$above && $below} { incr count }
    }
    puts $cut_report "${label}_cut_nets $count"
    if {$count > $capacity} {
        lappend failures "$count nets cross the $label macro cut, the side channels hold $capacity"
    }
}
close $cut_report

# SUPPLIES
# Every supply pin sits on a supply net, and once legalized each grid is one
# piece.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend failures "supply net $net is missing"
    } elseif {$::env(CHECK_LEGAL) && [catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

# PLACEMENT
if {$::env(CHECK_LEGAL) && [catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# TIMING
# Unconstrained endpoints and unmatched names are counted from the
# timer's own warnings, which the make recipe reads from this log.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
estimate_parasitics -placement
set report $::env(CHECK_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAIL: $failure" }
    error "[llength $failures] placed design checks failed"
}
puts "CHECK PASS: macros, supplies and placement"
