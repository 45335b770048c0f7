source [file join [file dirname [info script]] common.tcl]

# QUEUE MACROS
# Each sits in the column of one of the two east engines, with its pins facing
# the logic below. Over a macro the top has only horizontal Metal5, so the
# macro is slid along its column to keep the engine's north pins in the open.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_y0 [um [$core yMin]]

set clearance 1.0
set columns [lrange [engines] end-1 end]

foreach macro [queue_macros] engine $columns {
    set master [$macro getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set column_x0 [um [lindex [$engine getOrigin] 0]]
    set column_x1 [expr {$column_x0 + [um [[$engine getMaster] getWidth]]}]

    set spans {}
    foreach span [pin_spans [$engine getMaster] north] {
        lappend spans [list [expr {$column_x0 + [lindex $span 0]}] [expr {$column_x0 + [lindex $span 1]}]]
    }

    # candidates: flush west, flush east, centred between the pin groups
    set candidates [list $column_x0 [expr {$column_x1 - $width}]]
    set free_x0 $column_x0
    foreach span [concat $spans [list [list $column_x1 $column_x1]]] {
        set free_x1 [lindex $span 0]
        if {$free_x1 - $free_x0 >= $width} {
            lappend candidates [expr {($free_x0 + $free_x1 - $width) / 2.0}]
        }
        set free_x0 [lindex $span 1]
    }

    set best {}
    foreach x $candidates {
        set x [snap $x $site_width]
        set x [expr {max($x, $column_x0)}]
        set overlap 0.0
        set distance 1e9
        foreach span $spans {
            lassign $span s0 s1
            set o0 [expr {max($s0, $x - $clearance)}]
            set o1 [expr {min($s1, $x + $width + $clearance)}]
            set overlap [expr {$overlap + max(0.0, $o1 - $o0 + 0.2)}]
            set distance [expr {min($distance, max($s0 - $x - $width, $x - $s1))}]
        }
        if {$best eq "" || $overlap < [lindex $best 1] - 1e-6 ||
            (abs($overlap - [lindex $best 1]) < 1e-6 && $distance > [lindex $best 2])} {
            set best [list $x $overlap $distance]
        }
    }
    lassign $best x overlap
    if {$overlap > 0} {
        utl::warn FLW 920 "[$macro getName] covers north pins of [$engine getName]"
    }

    set y_top [expr {[um [$core yMax]] - $::env(CLU_QUEUE_BAND)}]
    set y [expr {$core_y0 + [snap [expr {$y_top - $height - $core_y0}] $row_height]}]
    place_inst -name [$macro getName] -origin [list $x $y] -orientation R0 -status FIXED
    puts [format "%s at (%.2f, %.2f) in the column of %s" [$macro getName] $x $y [$engine getName]]

    # Nets to the pins near a macro's bottom corners climb along its sides,
    # where a gcell has only part of its tracks; cells stay a gcell clear of
    # the sides and three rows clear of the bottom edge.
    set side 7.2
    set below [expr {3 * $row_height}]
    foreach {bx0 bx1} [list [expr {$x - $side}] $x [expr {$x + $width}] [expr {$x + $width + $side}]] {
        odb::dbBlockage_create $block [dbu $bx0] [dbu [expr {$y - $below}]] [dbu $bx1] [dbu [expr {$y + $height}]]
    }
    odb::dbBlockage_create $block [dbu $x] [dbu [expr {$y - $below}]] [dbu [expr {$x + $width}]] [dbu $y]
}
