# PIN REGIONS
# North pins stand in the side regions beside label bank 0, the lane and
# controls on the west and the records on the east; south pins beside record
# bank high. Each region ends at the macro's keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]

set macro_left $die_right
set macro_right 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_left [expr {min($macro_left, [$box xMin] / double($dbu))}]
    set macro_right [expr {max($macro_right, [$box xMax] / double($dbu))}]
}
set west_end [expr {$macro_left - $::env(MACRO_KEEPOUT_X)}]
set east_start [expr {$macro_right + $::env(MACRO_KEEPOUT_X)}]

set west [format "0-%.2f" $west_end]
set east [format "%.2f-%.2f" $east_start $die_right]

set_io_pin_constraint -region top:$west -pin_names [get_ports {clk rst_n hit_data[*] hit_valid hit_ready scan_en test_mode scan_in[*]}]
set_io_pin_constraint -region top:$east -pin_names [get_ports {rec_data[*] rec_valid rec_ready}]
set_io_pin_constraint -region bottom:$west -pin_names [get_ports {bist_start bist_done bist_fail[*]}]
set_io_pin_constraint -region bottom:$east -pin_names [get_ports {scan_out[*]}]
