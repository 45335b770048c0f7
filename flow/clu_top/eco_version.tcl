# IDCODE VERSION IN METAL
# The routed top is read as signed off, each version bit whose value changes
# has its net moved from one tie cell to its twin, and only those nets are
# routed again. No cell is added, removed, resized or moved.
read_db $::env(ECO_BASE)/6_final.odb
source [file join [file dirname [info script]] fastroute.tcl]

set version $::env(ECO_VERSION)
if {![string is integer -strict $version] || $version < 0 || $version > 15} {
    utl::error FLW 940 "version $version is not a number from 0 to 15"
}

set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    lappend cells_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# TIE CELLS
# The bit's net is the one with a load. The open twin keeps a net of one
# pin, which moves with the open output so that both outputs stay named as
# the flow left them.
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 941 "[$inst getName] has no output"
}

global_route -start_incremental

set moved {}
for {set bit 0} {$bit < 4} {incr bit} {
    set high [$block findInst u_tap.u_version_$bit.u_high]
    set low [$block findInst u_tap.u_version_$bit.u_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        utl::error FLW 942 "version bit $bit has no pair of tie cells"
    }
    set high_pin [tie_output $high]
    set low_pin [tie_output $low]
    set high_net [$high_pin getNet]
    set low_net [$low_pin getNet]
    set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
    set low_loads [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} {
        utl::error FLW 943 "version bit $bit: tie-high drives $high_loads pins and tie-low $low_loads"
    }
    set now [expr {$high_loads > 0}]
    set wanted [expr {($version >> $bit) & 1}]
    puts [format "version bit %d (IDCODE %d): %d -> %d" $bit [expr {28 + $bit}] $now $wanted]
    if {$now == $wanted} {
        continue
    }

    # The ties are dont_touch against the flow's own repairs; the hold is
    # lifted for the swap alone.
    foreach inst [list $high $low] {
        $inst setDoNotTouch 0
    }
    $high_pin disconnect
    $low_pin disconnect
    $high_pin connect $low_net
    $low_pin connect $high_net
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
    }
    foreach net [list $high_net $low_net] {
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend moved [$net getName]
    }
}

global_route -end_incremental
puts "nets rerouted: [llength $moved] ([join $moved {, }])"

# DETAILED ROUTE
# The flow's own settings of the detailed route stage
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
# ANTENNAS
# A diode would change the base layers, so a violation on the new wires is
# mended by a jump to a higher layer alone, and the change fails if any is
# left.
set antenna_violations [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]
if {$antenna_violations > 0} {
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_route_drc_jumpers.rpt
    set antenna_violations [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_jumpers.log]
}
if {$antenna_violations > 0} {
    utl::error FLW 946 "$antenna_violations antenna violations left after jumpers"
}
if {![design_is_routed]} {
    utl::error FLW 944 "the design has unrouted nets after the change"
}

# UNCHANGED CELLS
set cells_after {}
foreach inst [$block getInsts] {
    lappend cells_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $cells_before] ne [lsort $cells_after]} {
    utl::error FLW 945 "cells or their places changed in the metal change"
}
puts "cells unchanged: [llength $cells_after]"

write_db $::env(ECO_RESULTS)/6_1_fill.odb
