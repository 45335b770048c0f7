# ENGINE OUTLINE
# The core area gives the target utilization (cells and macros over the
# core). Cell area is the synthesized netlist's, grown by the scan flops that
# replace its flip-flops and by an allowance for the clock tree and repair.
# The width is the one at which four engines fill the top's 3:2 outline.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc master_area {db dbu name} {
    set master [$db findMaster $name]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set scan_growth [expr {$scan_growth + [master_area $db $dbu [dict get $scan_twin $name]] - $area}]
    }
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set placed_area [expr {($cell_area + $scan_growth) * $::env(LAYOUT_GROWTH)}]

# NETS AT THE MACRO CUTS
# Vertical nets pass a macro strip only in the side channels, on Metal2 and
# Metal4. The north cut carries the north pins, the south cut the south pins,
# and the middle cut every net between the two logic bands. Cells are in band
# Y by their module path; cells that synthesis left at the top level join the
# band that most of their neighbours are in. Nets of more than FANOUT_LIMIT
# pins (clock, reset, scan enable) are counted once and steer nothing.
set fanout_limit 40
set band [dict create]
set loose {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first . $name] < 0} {
        lappend loose $inst
        continue
    }
    set side X
    foreach pattern $::env(ENGINE_BAND_Y) {
        if {[string match $pattern $name]} {
            set side Y
            break
        }
    }
    dict set band $name $side
}
for {set round 0} {$round < 4 && [llength $loose]} {incr round} {
    set still {}
    foreach inst $loose {
        set votes [dict create X 0 Y 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $fanout_limit} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $band $other_name]} { dict incr votes [dict get $band $other_name] }
            }
        }
        if {[dict get $votes X] + [dict get $votes Y] == 0} {
            lappend still $inst
        } else {
            dict set band [$inst getName] [expr {[dict get $votes Y] > [dict get $votes X] ? "Y" : "X"}]
        }
    }
    set loose $still
}
foreach inst $loose { dict set band [$inst getName] X }

set band_y_area 0.0
foreach inst [$block getInsts] {
    if {[dict get $band [$inst getName]] eq "Y" && ![[$inst getMaster] isBlock]} {
        set band_y_area [expr {$band_y_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
}

proc count_ports {block patterns} {
    set count 0
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}
set north_nets [count_ports $block $::env(ENGINE_NORTH_PINS)]
set south_nets [count_ports $block $::env(ENGINE_SOUTH_PINS)]

set middle_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sides {}
    foreach iterm [$net getITerms] {
        set side [dict get $band [[$iterm getInst] getName]]
        if {$side ni $sides} { lappend sides $side }
    }
    if {[llength $sides] == 2} { incr middle_nets }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Half the nets of the worst cut go down each side, on two vertical layers
# whose tracks are usable to the share CHANNEL_TRACK_USE (0.6 follows from the
# global router's reductions of 0.65 on Metal2 and 0.15 on Metal4); the macro
# keep-out comes on top.
# The middle cut is taken as measured after global placement (MIDDLE_CUT_NETS)
# when the settings give it, since the placer splits the loose logic between
# the bands better than the estimate above.
set middle_sized $middle_nets
if {[info exists ::env(MIDDLE_CUT_NETS)] && $::env(MIDDLE_CUT_NETS) ne ""} {
    set middle_sized $::env(MIDDLE_CUT_NETS)
}
set worst_cut [tcl::mathfunc::max $north_nets $middle_sized $south_nets]
set track_pitch 0.48
set channel [expr {$worst_cut / 2.0 * $track_pitch / (2 * $::env(CHANNEL_TRACK_USE)) + $::env(MACRO_KEEPOUT_X)}]
set channel [expr {ceil($channel / $site_width) * $site_width}]

set engine_area [expr {($placed_area + $macro_area) / ($::env(ENGINE_UTILIZATION) / 100.0)}]

# WIDTH FROM THE TOP OUTLINE
# The top is 4 We + 3 channels + 2 side margins wide and two thirds of that
# high, which must hold He, the north and south strips and the top's own
# margins. With He = area / We this is (8/3) We^2 + b We - area = 0.
set top_sides [expr {3 * $::env(TOP_CHANNEL) + 2 * $::env(TOP_SIDE_MARGIN)}]
set b [expr {2.0 * $top_sides / 3 - 2 * $::env(TOP_EDGE_MARGIN) - $::env(TOP_SOUTH_STRIP) - $::env(TOP_NORTH_STRIP)}]
set a [expr {8.0 / 3}]
set core_width [expr {(-$b + sqrt($b * $b + 4 * $a * $engine_area)) / (2 * $a)}]
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set core_height [expr {ceil($engine_area / $core_width / $row_height) * $row_height}]

# The side regions are left free of cells, so every um beyond the macro is
# channel; the cut count only sets the least width.
set side_region [expr {($core_width - $macro_width) / 2}]
if {$side_region < $channel} {
    error "outline: side regions of [format %.2f $side_region] um are narrower than the [format %.2f $channel] um the cuts need"
}

set ::env(DIE_AREA) "0 0 $core_width $core_height"
set ::env(CORE_AREA) "0 0 $core_width $core_height"
unset -nocomplain ::env(CORE_UTILIZATION)

set report [open $::env(REPORTS_DIR)/engine_outline.txt w]
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "scan_growth_um2 [format %.0f $scan_growth]"
puts $report "placed_area_um2 [format %.0f $placed_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "band_y_cell_area_um2 [format %.0f $band_y_area]"
puts $report "north_cut_nets $north_nets"
puts $report "middle_cut_nets_estimated $middle_nets"
puts $report "middle_cut_nets_sized $middle_sized"
puts $report "south_cut_nets $south_nets"
puts $report "side_channel_needed_um [format %.2f $channel]"
puts $report "side_channel_um [format %.2f [expr {$side_region - $::env(MACRO_KEEPOUT_X)}]]"
puts $report "engine_area_um2 [format %.0f $engine_area]"
puts $report "core_um [format %.2f $core_width] x [format %.2f $core_height]"
close $report
