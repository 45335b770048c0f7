source [file join [file dirname [info script]] common.tcl]

# ENGINE ROW
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set engine_list [engines]
set master [[lindex $engine_list 0] getMaster]
set engine_width [um [$master getWidth]]
set engine_height [um [$master getHeight]]

# The outline leaves three equal channels between the four engines
set channel [expr {([um [$core dx]] - 4 * $engine_width) / 3.0}]
if {$channel < 0 || $channel > 40.0} {
    utl::error FLW 910 "channel of [format %.2f $channel] um is outside 0 to 40 um"
}

set engine_y [expr {[um [$core yMin]] + $::env(CLU_SOUTH_STRIP_ROWS) * $row_height}]
set engine_x {}
foreach inst $engine_list {
    set k [llength $engine_x]
    set x [snap [expr {[um [$core xMin]] + $k * ($engine_width + $channel)}] $site_width]
    place_inst -name [$inst getName] -origin [list $x $engine_y] -orientation R0 -status FIXED
    lappend engine_x $x
}

set north_strip [expr {[um [$core yMax]] - $engine_y - $engine_height}]
if {$north_strip < 2 * 136.97} {
    utl::error FLW 911 "north strip of [format %.1f $north_strip] um cannot hold the queue macros"
}

# PLAIN CHANNELS
# Soft blockages keep the placer's logic out of the channels and still let
# repair put repeaters on the long nets between the strips.
set engine_top [expr {$engine_y + $engine_height}]
set edges [list [um [$core xMin]]]
foreach x $engine_x {
    lappend edges $x [expr {$x + $engine_width}]
}
lappend edges [um [$core xMax]]
foreach {left right} $edges {
    if {$right - $left > 0.01} {
        set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $engine_y] [dbu $right] [dbu $engine_top]]
        $blockage setSoft
    }
}

# ENGINE PIN BAND
# Every engine net leaves through the north edge and turns along it, and
# cells placed right against that edge left gcells over capacity in the first
# rows above it. The rows of a band above the engines stay free of cells.
set band [expr {3 * $row_height}]
odb::dbBlockage_create $block [$core xMin] [dbu $engine_top] [$core xMax] [dbu [expr {$engine_top + $band}]]

puts [format "engines %.2f x %.2f at y %.2f, x %s, channel %.2f, north strip %.2f" \
    $engine_width $engine_height $engine_y $engine_x $channel $north_strip]

# RESET DISTRIBUTION
# The engines' reset select also reads test_mode and the BIST hold from the
# south strip, which pulled it to the south end of a channel, 2 mm from the
# rst_n pin and from the engines' reset pins. A region beside the rst_n pin
# holds the select and the reset synchronizer at the north centre.
proc reset_driver {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver {}
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { set iterm $candidate }
        }
    }
    return {}
}

set reset_cells {}
foreach inst $engine_list {
    set driver [reset_driver [$inst findITerm rst_n]]
    if {$driver eq ""} {
        utl::error FLW 912 "no driver found for the reset of [$inst getName]"
    }
    if {$driver ni $reset_cells} { lappend reset_cells $driver }
}
foreach inst [$block getInsts] {
    if {[string match u_reset_sync.* [$inst getName]]} { lappend reset_cells $inst }
}

# The data path's select also takes the BIST hold register, whose output
# would otherwise cross the die twice (south strip to the select and back to
# the queue's reset pins). Every select that test_mode steers is held, with
# the gates and registers behind its data inputs.
proc from_port {iterm port} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [reset_driver $iterm]
        if {$driver ne ""} { return 0 }
        set next {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set next [$candidate getInst] }
        }
        if {$next eq ""} { return 0 }
        foreach candidate [$next getITerms] {
            if {[$candidate isInputSignal]} { set iterm $candidate }
        }
    }
    return 0
}

proc held_inputs {inst depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set driver [reset_driver $iterm]
        if {$driver eq "" || [[$driver getMaster] isBlock]} { continue }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_df* $master]} {
            lappend found $driver
        } elseif {$depth > 0 && ![string match sg13g2_tie* $master]} {
            lappend found $driver {*}[held_inputs $driver [expr {$depth - 1}]]
        }
    }
    return $found
}

foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} { continue }
    set select [$inst findITerm S]
    if {$select eq "NULL" || ![from_port $select test_mode]} { continue }
    foreach cell [list $inst {*}[held_inputs $inst 2]] {
        if {$cell ni $reset_cells} { lappend reset_cells $cell }
    }
}

set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set top [um [$core yMax]]
set region [odb::dbRegion_create $block reset_north]
odb::dbBox_create $region [dbu [expr {$centre - 40.0}]] [dbu [expr {$top - 45.36}]] \
    [dbu [expr {$centre + 40.0}]] [dbu $top]
set group [odb::dbGroup_create $region reset_north]
foreach inst $reset_cells {
    $group addInst $inst
}
puts "reset cells held at the north centre: [lmap inst $reset_cells {$inst getName}]"
