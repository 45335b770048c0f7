# Queries used by the floorplan, macro, pin and grid hooks

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instances of a master, ordered by the number in their names
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc engines {} {
    set found [instances_of clu_engine]
    if {[llength $found] != 4} {
        utl::error FLW 901 "expected four clu_engine instances, found [llength $found]"
    }
    return $found
}

proc queue_macros {} {
    set low {}
    set high {}
    foreach inst [instances_of RM_IHPSG13_2P_256x32*] {
        if {[string match *queue_low* [$inst getName]]} { lappend low $inst }
        if {[string match *queue_high* [$inst getName]]} { lappend high $inst }
    }
    if {[llength $low] != 1 || [llength $high] != 1} {
        utl::error FLW 902 "expected one u_queue_low and one u_queue_high macro"
    }
    return [list {*}$low {*}$high]
}

# x spans (um, relative to the master) of the signal pins on one edge of a master,
# split wherever two neighbouring pins are more than gap apart
proc pin_spans {master edge {gap 10.0}} {
    set height [um [$master getHeight]]
    set xs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} { continue }
        set box [$mterm getBBox]
        set y [expr {[um [$box yMin]] + [um [$box yMax]] - $height}]
        if {($edge eq "north" && $y > 0) || ($edge eq "south" && $y <= 0)} {
            lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        }
    }
    set spans {}
    foreach x [lsort -real $xs] {
        if {[llength $spans] && $x - [lindex $spans end 1] <= $gap} {
            lset spans end 1 $x
        } else {
            lappend spans [list $x $x]
        }
    }
    return $spans
}

# Centre (um, relative to the master) of the pins of one bus
proc bus_centre {master bus} {
    set xs {}
    foreach mterm [$master getMTerms] {
        if {[string match "${bus}\\\[*" [$mterm getName]] || [$mterm getName] eq $bus} {
            set box [$mterm getBBox]
            lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        }
    }
    if {![llength $xs]} {
        utl::error FLW 903 "[$master getName] has no pin $bus"
    }
    return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}
