# REVISION B: CHARGE_MIN[0] RESETS TO 1
# The routed engine of revision A is changed in metal alone. No reset flop
# with a set input can be placed without a base-layer change, so both
# registers of CHARGE_MIN bit 0 (staged and active) keep their cells and hold
# the complement of the bit from now on. Their clear then reads as 1. Spare
# inverters stand in front of the staged register's D, between the staged
# register and its own hold logic, and between the active register and its
# readers. The copy from staged to active needs no change, since both hold
# the complement. Scan connections stay on the flops' outputs, so shifting is
# unchanged. The net of the lane word's bit, which runs far, is not touched.
read_db $::env(ECO_BASE)/6_final.odb
source [file join [file dirname [info script]] fastroute.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORTS)/eco_plan.txt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $cells]
}
set cells_before [cell_list]

# QUERIES
proc register {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 950 "[llength $found] registers named $prefix*, one expected"
    }
    return [lindex $found 0]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 951 "[$inst getName] has no output"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 952 "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc is_inverter {inst} {
    string match "sg13g2_inv_*" [[$inst getMaster] getName]
}

# Loads that count: every input pin on the net but scan data inputs
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc place_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc describe {iterm} {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

# REGISTERS
# The database keeps the brackets of a bus bit escaped
set staged [register {u_decode.charge_min_staged\[0\]}]
set active [register {u_decode.charge_min_active\[0\]}]
foreach inst [list $staged $active] {
    set master [$inst getMaster]
    if {[$master findMTerm RESET_B] eq "NULL" || [$master findMTerm SET_B] ne "NULL"} {
        utl::error FLW 953 "[$inst getName] ([$master getName]) is not a flop with a clear alone"
    }
    note [format "register %s (%s)" [$inst getName] [$master getName]]
}
set staged_q [[pin_of $staged Q] getNet]
set active_q [[pin_of $active Q] getNet]

# The active register copies the staged one
if {[[pin_of $active D] getNet] ne $staged_q} {
    utl::error FLW 954 "[$active getName] does not load the staged value"
}

# STAGED REGISTER
# Its input logic is left alone: the register takes the complement of what
# that logic gives through one inverter, and each gate that reads its value
# for the hold path reads it through another. The active register's D, which
# copies the staged value, takes the complement as it is.
set staged_d [[pin_of $staged D] getNet]
set staged_reads {}
foreach iterm [functional_loads $staged_q] {
    if {[$iterm getInst] eq $active && [[$iterm getMTerm] getName] eq "D"} {
        continue
    }
    lappend staged_reads $iterm
}

# A read of the staged value must lie in the register's own input logic: its
# gate reaches the D net within three gates.
proc reaches {inst target depth} {
    if {$depth == 0} {
        return 0
    }
    set output [[output_of $inst] getNet]
    if {$output eq $target} {
        return 1
    }
    if {$output eq "NULL"} {
        return 0
    }
    foreach iterm [functional_loads $output] {
        if {![[[$iterm getInst] getMaster] isSequential] && [reaches [$iterm getInst] $target [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}
foreach iterm $staged_reads {
    if {[[[$iterm getInst] getMaster] isSequential] || ![reaches [$iterm getInst] $staged_d 3]} {
        utl::error FLW 955 "the staged value also loads [describe $iterm], outside its own input logic"
    }
    note "staged value: [$staged_q getName] into [describe $iterm]"
}
if {![llength $staged_reads]} {
    utl::error FLW 956 "the staged register holds its value without reading it"
}
note "staged input: [$staged_d getName] into [describe [pin_of $staged D]]"

# ACTIVE REGISTER
set active_loads [functional_loads $active_q]
if {![llength $active_loads]} {
    utl::error FLW 959 "the active value loads nothing"
}
foreach iterm $active_loads {
    note "active value: [$active_q getName] into [describe $iterm]"
}

# SPARE INVERTERS
# A free spare inverter has its input on a tie-low net and no load; the
# nearest to each change is taken.
set free {}
foreach inst [$block getInsts] {
    if {![is_inverter $inst] || ![string match "spare_*" [$inst getName]]} {
        continue
    }
    set input_net [[pin_of $inst A] getNet]
    set output_net [[pin_of $inst Y] getNet]
    if {$input_net eq "NULL" || [driver_of $input_net] eq "NULL"} {
        continue
    }
    if {[[[driver_of $input_net] getMTerm] getName] ne "L_LO"} {
        continue
    }
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
        continue
    }
    lappend free $inst
}
note "free spare inverters: [llength $free]"

proc nearest_spare {iterms} {
    global free
    set best ""
    foreach inst $free {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance 0
        foreach iterm $iterms {
            lassign [place_of $iterm] px py
            incr distance [expr {abs($x - $px) + abs($y - $py)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 960 "no free spare inverter"
    }
    set free [lsearch -inline -all -not -exact $free $best]
    return $best
}

# Each inverter lies nearest to the pins of its input and output nets
set input_spare [nearest_spare [list [driver_of $staged_d] [pin_of $staged D]]]
set hold_spare [nearest_spare [concat [list [pin_of $staged Q]] $staged_reads]]
set active_spare [nearest_spare [concat [list [pin_of $active Q]] $active_loads]]

# REWIRING
# The changed nets are routed on the lowest layers alone, so that the change
# reaches the fewest masks. ECO_TOP_LAYER names the highest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

proc use_spare {spare input_net name} {
    global touched
    set block [ord::get_db_block]
    $spare setDoNotTouch 0
    set input [pin_of $spare A]
    set output [pin_of $spare Y]
    set tie_net [$input getNet]
    $tie_net setDoNotTouch 0
    $input disconnect
    $tie_net setDoNotTouch 1
    touch $tie_net
    $input connect $input_net
    touch $input_net
    set old_output [$output getNet]
    if {$old_output ne "NULL"} {
        $output disconnect
        odb::dbNet_destroy $old_output
    }
    set net [odb::dbNet_create $block $name]
    $output connect $net
    touch $net
    $spare setDoNotTouch 1
    return $net
}

set staged_input [use_spare $input_spare $staged_d eco_charge_min_staged_d]
set staged_pin [pin_of $staged D]
$staged_pin disconnect
$staged_pin connect $staged_input
note [format "spare %s: %s into %s" [$input_spare getName] [$staged_d getName] [describe $staged_pin]]

set staged_value [use_spare $hold_spare $staged_q eco_charge_min_staged_q]
foreach iterm $staged_reads {
    $iterm disconnect
    $iterm connect $staged_value
    note [format "spare %s: %s into %s" [$hold_spare getName] [$staged_q getName] [describe $iterm]]
}

set active_output [use_spare $active_spare $active_q eco_charge_min_active_q]
foreach iterm $active_loads {
    $iterm disconnect
    $iterm connect $active_output
    note [format "spare %s: %s into %s" [$active_spare getName] [$active_q getName] [describe $iterm]]
}

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
note "nets rerouted: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"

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
    utl::error FLW 963 "$antenna_violations antenna violations left after jumpers"
}
if {![design_is_routed]} {
    utl::error FLW 961 "the design has unrouted nets after the change"
}

# UNCHANGED CELLS
set cells_after [cell_list]
if {$cells_before ne $cells_after} {
    utl::error FLW 962 "cells or their places changed in the metal change"
}
note "cells unchanged: [llength $cells_after]"
close $report

write_db $::env(ECO_RESULTS)/6_1_fill.odb
