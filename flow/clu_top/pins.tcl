source [file join [file dirname [info script]] common.tcl]

# PIN PLAN
# North: lane k above engine k, lanes west to east in lane order, the cluster
# output at the east end, clk and rst_n at the centre. South: each engine's
# scan pins below it, the TAP and test controls at the centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set pitch $::env(CLU_PIN_PITCH)
set layer $::env(CLU_PIN_LAYER)
set engine_list [engines]
set macros [queue_macros]
set ::pin_rows {}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_row {names x0 edge} {
    set block [ord::get_db_block]
    set y [expr {$edge eq "north" ? [um [[$block getDieArea] yMax]] - 0.5 : [um [[$block getDieArea] yMin]] + 0.5}]
    set x [snap $x0 0.48]
    set first $x
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 930 "port $name is missing"
        }
        place_pin -pin_name $name -layer $::env(CLU_PIN_LAYER) -location [list $x $y] \
            -pin_size {0.3 1.0} -force_to_die_boundary
        set last $x
        set x [expr {$x + $::env(CLU_PIN_PITCH)}]
    }
    lappend ::pin_rows [list $edge $first $last [lindex $names 0]]
    return [list $first $last]
}

proc row_width {count} {
    return [expr {($count - 1) * $::env(CLU_PIN_PITCH)}]
}

# CLUSTER OUTPUT
set cluster [concat [bus_bits cluster_data 64] cluster_valid cluster_ready]
set cluster_x1 [expr {[um [$core xMax]] - $pitch}]
set cluster_x0 [expr {$cluster_x1 - [row_width [llength $cluster]]}]
place_row $cluster $cluster_x0 north

# LANES
foreach engine $engine_list k {0 1 2 3} {
    set lane [concat [bus_bits hit${k}_data 32] hit${k}_valid hit${k}_ready]
    set span [row_width [llength $lane]]
    set engine_x0 [um [lindex [$engine getOrigin] 0]]
    set centre [expr {$engine_x0 + [bus_centre [$engine getMaster] hit_data]}]
    set x0 [expr {$centre - $span / 2.0}]

    # keep the lane in the gap beside a queue macro in this column
    foreach macro $macros {
        set macro_x0 [um [lindex [$macro getOrigin] 0]]
        set macro_x1 [expr {$macro_x0 + [um [[$macro getMaster] getWidth]]}]
        if {$centre < $macro_x0 && $x0 + $span > $macro_x0 - 2 * $pitch} {
            set x0 [expr {$macro_x0 - 2 * $pitch - $span}]
        }
        if {$centre > $macro_x1 && $x0 < $macro_x1 + 2 * $pitch} {
            set x0 [expr {$macro_x1 + 2 * $pitch}]
        }
    }
    if {$x0 + $span > $cluster_x0 - 4 * $pitch} {
        set x0 [expr {$cluster_x0 - 4 * $pitch - $span}]
    }
    place_row $lane $x0 north
}

# CLOCK AND RESET
place_row {clk rst_n} [expr {$die_width / 2.0 - $pitch / 2.0}] north

# SCAN
foreach engine $engine_list k {0 1 2 3} {
    set names {}
    for {set j 0} {$j < 4} {incr j} {
        set chain [expr {4 * $k + $j}]
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set engine_x0 [um [lindex [$engine getOrigin] 0]]
    set centre [expr {$engine_x0 + [bus_centre [$engine getMaster] scan_out]}]
    place_row $names [expr {$centre - [row_width [llength $names]] / 2.0}] south
}

# TAP AND TEST CONTROLS
set test {scan_en test_mode tck trst_n tap_tms tap_tdi tap_tdo}
place_row $test [expr {$die_width / 2.0 - [row_width [llength $test]] / 2.0}] south

# CHECKS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
        utl::error FLW 931 "port [$bterm getName] has no place in the pin plan"
    }
}
foreach edge {north south} {
    set rows [lsort -real -index 1 [lmap row $::pin_rows {
        if {[lindex $row 0] ne $edge} { continue }
        set row
    }]]
    for {set i 1} {$i < [llength $rows]} {incr i} {
        if {[lindex $rows $i 1] <= [lindex $rows [expr {$i - 1}] 2]} {
            utl::error FLW 932 "pins of [lindex $rows $i 3] overlap [lindex $rows [expr {$i - 1}] 3]"
        }
    }
}
foreach row $::pin_rows {
    lassign $row edge first last name
    puts [format "%-5s %-16s %9.2f to %9.2f" $edge $name $first $last]
}
