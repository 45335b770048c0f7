set ::scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set ::scan_exclusions [file join [file dirname [info script]] exclusions.txt]

# CELL CLASSES
proc scan_is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc scan_is_scan_flop {inst} {
    return [expr {[scan_is_flop $inst] && [$inst findITerm SCD] ne "NULL"}]
}

# Instance names of the flops that stay out of every chain, as patterns
proc scan_excluded_patterns {} {
    set patterns {}
    set file [open $::scan_exclusions]
    foreach line [split [read $file] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} {
            lappend patterns $line
        }
    }
    close $file
    return $patterns
}

proc scan_is_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# CLOCK ROOT
# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it; returns "" where it meets anything else.
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
            set pin [expr {[string match *gcp* $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $pin] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_flop_clock {inst} {
    return [scan_clock_root [[$inst findITerm CLK] getNet]]
}

# NETS AND PORTS
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error SCN 1 "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The net that a port's input buffer drives, or the port's own net.
proc scan_input_net {block name} {
    set net [scan_port_net $block $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                return $out
            }
        }
    }
    return $net
}

# Removes a net that is left with nothing but tie cells.
proc scan_drop_tied {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set ties {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            return
        }
        lappend ties $inst
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# Drives an output port from a new net. The RTL ties the scan outputs low,
# so the tie goes; an output buffer on the port stays and takes the new net.
proc scan_drive_port {block name net} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error SCN 2 "port $name is missing"
    }
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                set tied [$input getNet]
                scan_reconnect $input $net
                scan_drop_tied $tied
                return
            }
        }
        $bterm disconnect
    }
    $bterm connect $net
    scan_drop_tied $old
}

# SWAP
# The scan twin has two more pins, so a flop is rebuilt under its own name
# with its connections carried over.
proc scan_swap {inst master_name} {
    set block [$inst getBlock]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set master [[ord::get_db] findMaster $master_name]
    set flop [odb::dbInst_create $block $master $name]
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    dict for {pin net} $connections {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect $net
        }
    }
    return $flop
}

# ORDER
proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_row_height {block} {
    return [[[lindex [$block getRows] 0] getSite] getHeight]
}

# Cuts a list of instances into count stripes from west to east, with sizes
# that differ by one at most.
proc scan_stripes {insts count} {
    set keyed [lsort -integer -index 0 [lmap inst $insts {
        list [lindex [scan_centre $inst] 0] $inst
    }]]
    set total [llength $keyed]
    set stripes {}
    set first 0
    for {set i 0} {$i < $count} {incr i} {
        set size [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
        lappend stripes [lmap entry [lrange $keyed $first [expr {$first + $size - 1}]] {lindex $entry 1}]
        incr first $size
    }
    return $stripes
}

# Snake through bands of placement rows: bands from north to south (or south
# to north), alternate bands east and west. A band of several rows takes the
# flops of a narrow stripe in fewer turns; the height that gives the least
# wire for flops spread evenly is sqrt(2 * width * height / count).
proc scan_band_height {insts row_height} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [scan_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set area [expr {double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0])}]
    set rows [expr {round(sqrt(2.0 * $area / max(1, [llength $insts])) / $row_height)}]
    return [expr {max(1, $rows) * $row_height}]
}

proc scan_snake {insts band_height direction} {
    set keyed {}
    foreach inst $insts {
        lassign [scan_centre $inst] x y
        set band [expr {$y / $band_height}]
        if {$direction eq "north"} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band $x $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    set order {}
    set east 1
    foreach band $bands {
        set members [lsearch -all -inline -integer -index 0 $keyed $band]
        set members [lsort -integer -index 1 {*}[expr {$east ? {} : {-decreasing}}] $members]
        foreach entry $members {
            lappend order [lindex $entry 2]
        }
        set east [expr {!$east}]
    }
    return $order
}

# Nearest neighbour path from the instance closest to a point: each step
# takes the closest instance not yet visited.
proc scan_nearest_path {insts x y} {
    set left {}
    foreach inst $insts {
        lappend left [list $inst {*}[scan_centre $inst]]
    }
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set i 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
            incr i
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# STITCH
# Links the flops of one segment from the input net through their scan data
# pins, and returns the net of the last flop's output.
proc scan_link {flops input_net scan_enable} {
    set net $input_net
    foreach flop $flops {
        scan_reconnect [$flop findITerm SCD] $net
        scan_reconnect [$flop findITerm SCE] $scan_enable
        set net [scan_output_net $flop Q]
    }
    return $net
}

# PLACEMENT
# The hook may run where the stage skipped its placement because every pin
# was already placed; the cells then get a quick placement of their own.
proc scan_ensure_placed {block} {
    set placed 0
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        incr cells
        if {[$inst isPlaced]} {
            incr placed
        }
    }
    if {$placed < $cells} {
        puts "scan: $placed of $cells cells placed, placing them for the stitch"
        set density 0.6
        if {[info exists ::env(PLACE_DENSITY)]} {
            set density $::env(PLACE_DENSITY)
        }
        global_placement -skip_io -density $density
    }
}

# A free, legal spot for a cell of the given width near a point: on a row
# site, clear of fixed cells, macros and placement blockages.
proc scan_free_spot {block x y width} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set candidates {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set site [$row getSite]
        set site_width [$site getWidth]
        set row_x1 [expr {$row_x + [$row getSiteCount] * $site_width}]
        set sx [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        set sx [expr {max($row_x, min($sx, $row_x1 - $width))}]
        lappend candidates [list [expr {abs($row_y - $y)}] $row_y $sx $row_x $row_x1 $site_width [$site getHeight] [$row getOrient]]
    }
    foreach candidate [lsort -integer -index 0 [lrange [lsort -integer -index 0 $candidates] 0 40]] {
        lassign $candidate distance row_y sx row_x row_x1 site_width height orient
        for {set step 0} {$step < 200} {incr step} {
            set offset [expr {($step + 1) / 2 * $site_width * ($step % 2 ? 1 : -1)}]
            set cx [expr {$sx + $offset}]
            if {$cx < $row_x || $cx + $width > $row_x1} {
                continue
            }
            set clear 1
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$cx < $bx1 && $cx + $width > $bx0 && $row_y < $by1 && $row_y + $height > $by0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return [list $cx $row_y $orient]
            }
        }
    }
    utl::error SCN 3 "no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Places a cell on a free site and fixes it there (FIRM), so that later
# placement keeps it beside the pin it serves.
proc scan_place_near {inst x y} {
    set block [$inst getBlock]
    lassign [scan_free_spot $block $x $y [[$inst getMaster] getWidth]] cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
}
