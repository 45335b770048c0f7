# SPARE CELLS FOR A METAL CHANGE
# Procedures that a change script sources after read_db: the free spares of
# one cell, the one nearest a set of pins, and taking one into use. A spare
# is free while its data input sits on a tie-low net and its output drives
# nothing. With ECO_SPARES_DB set the script reads that database itself and
# writes the free spares of ECO_SPARES_CELL (data pin ECO_SPARES_INPUT,
# output ECO_SPARES_OUTPUT), nearest first to the pins in ECO_SPARES_NEAR
# (instance/pin, none for the order of the database), to ECO_SPARES_REPORT.

proc spare_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 970 "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free spares whose master matches PATTERN, with input INPUT and output OUTPUT
proc free_spares {pattern input output} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_*" [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set input_net [[spare_pin $inst $input] getNet]
        set output_net [[spare_pin $inst $output] getNet]
        if {$input_net eq "NULL" || [spare_driver $input_net] eq "NULL"} {
            continue
        }
        if {[[[spare_driver $input_net] getMTerm] getName] ne "L_LO"} {
            continue
        }
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
            continue
        }
        lappend free $inst
    }
    return $free
}

# The spare of SPARES whose centre lies nearest, in x plus y summed over
# ITERMS, to the centres of their cells, and that sum in database units
proc nearest_spare {spares iterms} {
    set best ""
    set best_distance 0
    foreach inst $spares {
        lassign [spare_centre $inst] x y
        set distance 0
        foreach iterm $iterms {
            lassign [spare_centre [$iterm getInst]] px py
            incr distance [expr {abs($x - $px) + abs($y - $py)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 971 "no free spare among [llength $spares]"
    }
    list $best $best_distance
}

# Takes SPARE into use: its input leaves the group's tie net for INPUT_NET,
# and its output drives a new net NAME, which is returned. The tie net and
# both nets of the spare need routing again.
proc use_spare {spare input output input_net name} {
    set block [ord::get_db_block]
    $spare setDoNotTouch 0
    set input_pin [spare_pin $spare $input]
    set output_pin [spare_pin $spare $output]
    set tie_net [$input_pin getNet]
    $tie_net setDoNotTouch 0
    $input_pin disconnect
    $tie_net setDoNotTouch 1
    $input_pin connect $input_net
    set old_output [$output_pin getNet]
    if {$old_output ne "NULL"} {
        $output_pin disconnect
        odb::dbNet_destroy $old_output
    }
    set net [odb::dbNet_create $block $name]
    $output_pin connect $net
    $spare setDoNotTouch 1
    return $net
}

# REPORT
if {[info exists ::env(ECO_SPARES_DB)]} {
    read_db $::env(ECO_SPARES_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell $::env(ECO_SPARES_CELL)
    set free [free_spares $cell $::env(ECO_SPARES_INPUT) $::env(ECO_SPARES_OUTPUT)]
    if {![llength $free]} {
        utl::error FLW 973 "no free spare $cell in [$block getName]"
    }

    set near {}
    foreach pin $::env(ECO_SPARES_NEAR) {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL"} {
            utl::error FLW 972 "no instance for the pin $pin"
        }
        lappend near [spare_pin $inst [string range $pin [expr {$slash + 1}] end]]
    }

    # Nearest first, with the distance summed over the pins in um
    set report [open $::env(ECO_SPARES_REPORT) w]
    puts $report [format "free %s in %s: %d" $cell [$block getName] [llength $free]]
    set left $free
    while {[llength $left]} {
        lassign [nearest_spare $left $near] spare distance
        lassign [spare_centre $spare] x y
        puts $report [format "%s %.2f %.2f %.2f" [$spare getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
        set left [lsearch -inline -all -not -exact $left $spare]
    }
    close $report
    puts "free $cell: [llength $free], listed in $::env(ECO_SPARES_REPORT)"
}
