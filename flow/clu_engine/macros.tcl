# MACRO STRIPS
# From north to south: label bank 0 (pins down) on the north edge, band X,
# label bank 1 (pins up) and record bank low (pins down) back to back, band Y,
# record bank high (pins up) on the south edge. The two bands share the height
# left by the macros in proportion to their cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

lassign $::env(ENGINE_MACROS) label_0 label_1 record_low record_high
set label_bank_0 [find_macro $block $label_0]
set label_bank_1 [find_macro $block $label_1]
set record_bank_low [find_macro $block $record_low]
set record_bank_high [find_macro $block $record_high]

set master [$label_bank_0 getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set macro_left [expr {$core_left + round(($core_width - $macro_width) / 2 / 0.48) * 0.48}]

set band_y_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    foreach pattern $::env(ENGINE_BAND_Y) {
        if {[string match $pattern [$inst getName]]} {
            set band_y_area [expr {$band_y_area + $area}]
            break
        }
    }
}
# The back-to-back pair stands MACRO_PAIR_GAP apart: abutted, the two
# macros' edge metal and n-wells come within 0.06 and 0.01 um of each other,
# which breaks the kit's M2.b and NW.b1.
set gap $::env(MACRO_PAIR_GAP)
set bands [expr {$core_top - $core_bottom - 4 * $macro_height - $gap}]
set band_y [expr {round($bands * $band_y_area / $cell_area / 3.78) * 3.78}]

set y_record_high $core_bottom
set y_record_low [expr {$core_bottom + $macro_height + $band_y}]
set y_label_1 [expr {$y_record_low + $macro_height + $gap}]
set y_label_0 [expr {$core_top - $macro_height}]

foreach {inst y orientation} [list \
        $record_bank_high $y_record_high MX \
        $record_bank_low  $y_record_low  R0 \
        $label_bank_1     $y_label_1     MX \
        $label_bank_0     $y_label_0     R0] {
    place_macro -macro_name [$inst getName] -location [list $macro_left [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# SIDE CHANNELS
# Beside each macro strip the channels carry the vertical nets between the
# bands and to the pins, so they hold no logic: cells placed there crowd the
# channel's mouth and overflow global routing.
foreach inst [list $record_bank_high $record_bank_low $label_bank_1 $label_bank_0] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$core xMin] [$box yMin] [expr {[$box xMin] - round($::env(MACRO_KEEPOUT_X) * $dbu)}] [$box yMax]
    odb::dbBlockage_create $block [expr {[$box xMax] + round($::env(MACRO_KEEPOUT_X) * $dbu)}] [$box yMin] [$core xMax] [$box yMax]
}
