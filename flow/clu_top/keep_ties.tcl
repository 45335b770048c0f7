# VERSION TIE CELLS
# Each IDCODE version bit has a tie-high and a tie-low cell, one of them
# unconnected. Both are dont_touch before the floorplan sweeps dead logic and
# repairs tie fanout, which would remove the open one and replace the other
# under a new name.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[string match u_tap.u_version_*.u_* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 8} {
    utl::error FLW 930 "$kept version tie cells found, 8 expected"
}
puts "version ties: $kept cells kept"
