# ANTENNA DIODES AT THE INPUTS
# The top sees the engine through its abstract, which carries no antenna
# figures, so the top's wires on an input can break the antenna rule at the
# engine's first gate unseen. Each input gets a diode beside the gate nearest
# its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set box [[$sink getInst] getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $sink
            set best $distance
        }
    }
    if {$nearest eq ""} continue
    set name [regsub -all {[^A-Za-z0-9_]} "antenna_[$port getName]" _]
    set cell [odb::dbInst_create $block $diode $name]
    [$cell findITerm A] connect $net
    set box [[$nearest getInst] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    incr diodes
}
puts "antennas: $diodes diodes at the inputs"
global_connect
detailed_placement
check_placement -verbose

source $::env(FASTROUTE_TCL)
