source [file join [file dirname [info script]] common.tcl]

# ANTENNA DIODES AT THE ENGINES
# The engine abstract carries no antenna areas, so the router's checks cannot
# see the gates behind its inputs nor the drivers behind its outputs. A diode
# goes beside each engine input pin and beside each cell that an engine
# output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set ::diode_count 0

proc add_diode {net x y} {
    set block [ord::get_db_block]
    set name "engine_diode_$::diode_count"
    incr ::diode_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    $inst setLocation [dbu [snap $x 0.48]] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
}

foreach engine [engines] {
    set box [$engine getBBox]
    set engine_y0 [um [$box yMin]]
    set engine_y1 [um [$box yMax]]
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            if {$y > ($engine_y0 + $engine_y1) / 2.0} {
                set y [expr {$engine_y1 + $row_height}]
            } else {
                set y [expr {$engine_y0 - 2 * $row_height}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {$inst eq $engine || [[$inst getMaster] isBlock] || ![$sink isInputSignal]} { continue }
                lassign [$inst getLocation] x y
                add_diode $net [um $x] [um $y]
            }
        }
    }
}
utl::info FLW 950 "$::diode_count antenna diodes at the engines' pins"

global_connect
detailed_placement
check_placement
