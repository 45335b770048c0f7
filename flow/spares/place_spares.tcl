# SETTINGS
# SPARE_PITCH gives the grid in x and y, SPARE_GROUPS and SPARE_FLOPS the
# counts that the grid must give, and SPARE_KEEPOUT boxes (x0 y0 x1 y1, um)
# that no group may enter. The distance from every net to a group is checked
# on the DEF.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set groups_stated $::env(SPARE_GROUPS)
set flops_stated $::env(SPARE_FLOPS)
set keepouts {}
if {[info exists ::env(SPARE_KEEPOUT)]} {
    set keepouts $::env(SPARE_KEEPOUT)
}

# GROUP
# Cells in their order along a row, each with its pins and the nets that they
# join. The flop sits on clk like any register, so the tree builder clocks it.
set group_cells {
    tielo0 sg13g2_tielo     {}
    tielo1 sg13g2_tielo     {}
    tiehi  sg13g2_tiehi     {}
    inv0   sg13g2_inv_1     {A low0}
    inv1   sg13g2_inv_1     {A low0}
    nand2  sg13g2_nand2_1   {A low0 B low0}
    nor2   sg13g2_nor2_1    {A low0 B low0}
    buf    sg13g2_buf_1     {A low0}
    a22oi  sg13g2_a22oi_1   {A1 low1 A2 low1 B1 low1 B2 low1}
    mux2   sg13g2_mux2_1    {A0 low1 A1 low1 S low1}
    flop   sg13g2_dfrbpq_1  {D low0 RESET_B high CLK clock}
    buf4   sg13g2_buf_4     {A low1}
}
set tie_drivers {low0 {tielo0 L_LO} low1 {tielo1 L_LO} high {tiehi L_HI}}

set group_width 0
foreach {role master_name pins} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 920 "no master $master_name for the spare cells"
    }
    dict set masters $role $master
    incr group_width [$master getWidth]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [$first_row getSpacing]

# CLOCK
# The groups go in after placement and its repair, ahead of the clock tree,
# so that the tree builder takes each spare flop as one more sink and
# balances it with the rest. Flops hung on the finished tree instead loaded
# its nets and left the top's registers 0.35 ns later than the engines'.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 921 "no clk net for the spare flops"
}
set clock_net [$clock_port getNet]
set clock_sinks 0
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr clock_sinks
    }
}
if {!$clock_sinks} {
    utl::error FLW 921 "clk drives no register yet, or has a tree already"
}

# FREE SITES
# The groups go into the placement without moving any cell, so each
# row's free stretches are its extent less every placed cell, macro and
# block, placement blockage, fence region and keep-out box over it.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach {x0 y0 x1 y1} $keepouts {
    lappend taken [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

set rows [dict create]
set orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_first [lindex $row_ys 0]

set blocked [dict create]
foreach box $taken {
    lassign $box x0 y0 x1 y1
    set y [expr {$row_first + max(0, ($y0 - $row_first) / $row_height) * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height > $y0 && [dict exists $rows $y]} {
            dict lappend blocked $y [list $x0 $x1]
        }
    }
}

# Free stretches of one row, site-aligned, as a sorted list of {x0 x1}
proc spare_gaps {extents intervals site} {
    set gaps {}
    set intervals [lsort -integer -index 0 $intervals]
    foreach extent $extents {
        lassign $extent row_x0 row_x1
        set cursor $row_x0
        foreach interval $intervals {
            lassign $interval x0 x1
            if {$x1 <= $cursor || $x0 >= $row_x1} {
                continue
            }
            if {$x0 > $cursor} {
                set start [expr {$row_x0 + int(ceil(double($cursor - $row_x0) / $site)) * $site}]
                set end [expr {$row_x0 + (($x0 - $row_x0) / $site) * $site}]
                if {$end > $start} {
                    lappend gaps [list $start $end]
                }
            }
            set cursor [expr {max($cursor, $x1)}]
        }
        if {$cursor < $row_x1} {
            set start [expr {$row_x0 + int(ceil(double($cursor - $row_x0) / $site)) * $site}]
            if {$row_x1 > $start} {
                lappend gaps [list $start $row_x1]
            }
        }
    }
    return $gaps
}

set gaps [dict create]
foreach y $row_ys {
    set intervals {}
    if {[dict exists $blocked $y]} {
        set intervals [dict get $blocked $y]
    }
    dict set gaps $y [spare_gaps [dict get $rows $y] $intervals $site_width]
}

# Nearest site-aligned stretch of the given width to x in a row: {cost x} or {}
proc spare_fit {gaps x width site} {
    set best {}
    foreach gap $gaps {
        lassign $gap g0 g1
        if {$g1 - $g0 < $width} {
            continue
        }
        set place [expr {min(max($x, $g0), $g1 - $width)}]
        set place [expr {$g0 + (($place - $g0) / $site) * $site}]
        set cost [expr {abs($place - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $place]
        }
    }
    return $best
}

# Takes the stretch [x, x + width) out of a row's free list
proc spare_take {gaps x width} {
    set result {}
    foreach gap $gaps {
        lassign $gap g0 g1
        if {$x >= $g0 && $x + $width <= $g1} {
            if {$x > $g0} {
                lappend result [list $g0 $x]
            }
            if {$x + $width < $g1} {
                lappend result [list [expr {$x + $width}] $g1]
            }
        } else {
            lappend result $gap
        }
    }
    return $result
}

# GRID
# The core is cut into whole pitch cells, as near SPARE_PITCH as the core
# allows, with one grid point at the centre of each. A group takes the free
# stretch nearest its point, in x plus y, within half a pitch. Where no
# stretch holds the whole group, each cell takes the nearest free sites on
# its own, the flop first, and a point that cannot hold every cell within
# that reach gets no group.
set core [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / ($pitch_x * $dbu)))}]
set lines [expr {max(1, round([$core dy] / ($pitch_y * $dbu)))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $lines}]

set order {flop mux2 buf4 a22oi nand2 nor2 buf tielo0 tielo1 tiehi inv0 inv1}
set places {}
set split 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
        set centre_y [expr {[$core yMin] + $step_y / 2 + $line * $step_y}]
        set reach_rows {}
        foreach y $row_ys {
            set distance [expr {abs($y + $row_height / 2 - $centre_y)}]
            if {$distance <= $step_y / 2} {
                lappend reach_rows [list $distance $y]
            }
        }
        set reach_rows [lsort -integer -index 0 $reach_rows]

        # whole group in one stretch
        set best {}
        foreach entry $reach_rows {
            lassign $entry distance y
            if {$best ne "" && $distance >= [lindex $best 0]} {
                break
            }
            set fit [spare_fit [dict get $gaps $y] [expr {$centre_x - $group_width / 2}] $group_width $site_width]
            if {$fit ne "" && [lindex $fit 0] <= $step_x / 2} {
                set cost [expr {$distance + [lindex $fit 0]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $y [lindex $fit 1]]
                }
            }
        }
        if {$best ne ""} {
            lassign $best cost y x
            dict set gaps $y [spare_take [dict get $gaps $y] $x $group_width]
            set cells {}
            foreach {role master_name pins} $group_cells {
                lappend cells $role [list $x $y]
                incr x [[dict get $masters $role] getWidth]
            }
            lappend places $cells
            continue
        }

        # cell by cell, on a copy of the free lists
        set trial $gaps
        set cells {}
        foreach role $order {
            set width [[dict get $masters $role] getWidth]
            set best {}
            foreach entry $reach_rows {
                lassign $entry distance y
                if {$best ne "" && $distance >= [lindex $best 0]} {
                    break
                }
                set fit [spare_fit [dict get $trial $y] [expr {$centre_x - $width / 2}] $width $site_width]
                if {$fit ne "" && [lindex $fit 0] <= $step_x / 2} {
                    set cost [expr {$distance + [lindex $fit 0]}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $y [lindex $fit 1]]
                    }
                }
            }
            if {$best eq ""} {
                break
            }
            lassign $best cost y x
            dict set trial $y [spare_take [dict get $trial $y] $x $width]
            lappend cells $role [list $x $y]
        }
        if {[llength $cells] == 2 * [llength $order]} {
            set gaps $trial
            lappend places $cells
            incr split
        }
    }
}

# CELLS
# Every gate, tie cell and tie net is dont_touch, so that no repair sizes,
# buffers or removes it. The flop is left free, since a dont_touch flop stops
# the tree builder, and it has no data path to repair.
set index 0
foreach place $places {
    set prefix [format "spare_%03d" $index]
    set nets [dict create clock $clock_net]
    foreach tie {low0 low1 high} {
        dict set nets $tie [odb::dbNet_create $block "${prefix}_$tie"]
    }
    set cells [dict create]
    foreach {role master_name role_pins} $group_cells {
        lassign [dict get $place $role] x y
        set inst [odb::dbInst_create $block [dict get $masters $role] "${prefix}_$role"]
        foreach {pin net} $role_pins {
            [$inst findITerm $pin] connect [dict get $nets $net]
        }
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set cells $role $inst
    }
    foreach {tie driver} $tie_drivers {
        lassign $driver role pin
        [[dict get $cells $role] findITerm $pin] connect [dict get $nets $tie]
        [dict get $nets $tie] setDoNotTouch 1
    }
    dict for {role inst} $cells {
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    incr index
}
global_connect

set group_area [expr {$group_width * double($row_height) / ($dbu * $dbu)}]
puts [format "spares: grid of %d x %d cells of %.2f x %.2f um, %d groups on %d points, %d of them split" \
    $columns $lines [expr {$step_x / double($dbu)}] [expr {$step_y / double($dbu)}] $index [expr {$columns * $lines}] $split]
puts [format "spares: %d cells a group, %.2f um2 each, %.2f um2 in all, %d flops on clk ahead of the tree" \
    [expr {[llength $group_cells] / 3}] $group_area [expr {$index * $group_area}] $index]
if {$index != $groups_stated || $index != $flops_stated} {
    utl::error FLW 922 "the grid gives $index spare groups with a flop each, the settings state $groups_stated groups and $flops_stated flops"
}
