set layout   $::env(KEEPOUT_LAYOUT)
set distance $::env(KEEPOUT_DISTANCE)
set result   $::env(KEEPOUT_OUT)

# LAYOUT
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(KEEPOUT_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set grow [expr {round($distance * $units)}]

# Fill over and under a wire adds to its capacitance as fill beside it does,
# so the keep-out can cover the routing layers above and below too.
set around {0}
if {[info exists ::env(KEEPOUT_LAYERS_AROUND)] && $::env(KEEPOUT_LAYERS_AROUND)} {
    set around {-1 0 1}
}

# BUFFER CHAINS
proc buffer_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc nets_before {net} {
    set found {}
    while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} break
        set input NULL
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input [$candidate getNet]
            }
        }
        if {$input eq "NULL"} break
        set net $input
        lappend found $net
    }
    return $found
}

proc nets_after {net} {
    set found {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach load [$current getITerms] {
                if {![$load isInputSignal] || ![buffer_cell [$load getInst]]} continue
                foreach candidate [[$load getInst] getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                        lappend next [$candidate getNet]
                    }
                }
            }
        }
        lappend found {*}$next
        set front $next
    }
    return $found
}

# NETS
# One name or glob pattern a line, or INSTANCE:PIN for the net on a pin. A
# line that matches no signal net is an error, since its wires would stay
# open to fill. A trailing < also takes the nets before each one through
# buffers and inverters, up to the first cell of another kind, and a
# trailing > (on a name or pattern) the nets after it.
set file [open $::env(KEEPOUT_NETS)]
set patterns [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file
set nets {}
foreach pattern $patterns {
    set found {}
    set walk ""
    if {[regexp {^(.+):([^:<]+)(<?)$} $pattern -> name pin walk]} {
        set inst [$block findInst $name]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend found [$term getNet]
        }
    } else {
        regexp {^(.*?)([<>]?)$} $pattern -> name walk
        foreach net [$block getNets] {
            if {[string match $name [$net getName]] || [$net getName] eq $name} {
                lappend found $net
            }
        }
    }
    foreach net $found {
        if {$walk eq "<"} {
            lappend found {*}[nets_before $net]
        } elseif {$walk eq ">"} {
            lappend found {*}[nets_after $net]
        }
    }
    foreach net $found {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    if {[llength $found] == 0} {
        error "no signal net $pattern in [$block getName]"
    }
}

# WIRES GROWN
# Segments and the metal of every via, each grown on all sides.
set out [open $result.part w]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set written 0
set unrouted 0
dict for {name net} $nets {
    # A net whose pins abut has no wire to keep fill from
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            set box [$shape getBox]
            if {![$shape isVia]} {
                set boxes [list [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            } else {
                # A via's boxes stand around its origin, which its outline gives
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set outline [$via getBBox]
                set dx [expr {[$box xMin] - [$outline xMin]}]
                set dy [expr {[$box yMin] - [$outline yMin]}]
                set boxes {}
                foreach part [$via getBoxes] {
                    lappend boxes [list [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                        [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
                }
            }
            foreach entry $boxes {
                lassign $entry layer x1 y1 x2 y2
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set level [$layer getRoutingLevel]
                foreach offset $around {
                    set target [$tech findRoutingLayer [expr {$level + $offset}]]
                    if {$target eq "NULL"} continue
                    puts $out [format "%s %.3f %.3f %.3f %.3f" [$target getName] \
                        [expr {double($x1 - $grow) / $units}] [expr {double($y1 - $grow) / $units}] \
                        [expr {double($x2 + $grow) / $units}] [expr {double($y2 + $grow) / $units}]]
                    incr written
                }
            }
        }
    }
}
close $out
file rename -force $result.part $result
puts "fill keep-out: [dict size $nets] nets ($unrouted without wire), $written rectangles grown by $distance um to $result"
