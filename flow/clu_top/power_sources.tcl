source [file join [file dirname [info script]] common.tcl]

# FEED POINTS
# Five per rail on the TopMetal2 straps: one over the middle of each engine and
# one in the middle of the north strip, each on the nearest strap of the rail.
set block [ord::get_db_block]
set core [$block getCoreArea]
set targets {}
foreach engine [engines] {
    set box [$engine getBBox]
    lappend targets [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set engine_top [um [[[lindex [engines] 0] getBBox] yMax]]
lappend targets [list [um [expr {([$core xMin] + [$core xMax]) / 2}]] \
    [expr {($engine_top + [um [$core yMax]]) / 2.0}]]

set lines {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} { continue }
            lappend straps [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
        }
    }
    if {![llength $straps]} {
        utl::error FLW 940 "$net_name has no TopMetal2 straps"
    }
    set points {}
    foreach target $targets {
        lassign $target x y
        set best {}
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x < $x0 || $x > $x1} { continue }
            set distance [expr {abs(($y0 + $y1) / 2.0 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [expr {($y0 + $y1) / 2.0}]]
            }
        }
        if {$best eq ""} {
            utl::error FLW 941 "no $net_name strap under ($x, $y)"
        }
        lappend points [format {["TopMetal2", %.2f, %.2f]} $x [lindex $best 1]]
    }
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
