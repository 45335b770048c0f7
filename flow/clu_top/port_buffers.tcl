# INPUT BUFFERS AT THE PINS
# The placer draws each input's buffer towards its loads, and the scan
# stitching joins scan inputs straight to the chains' first cells, so an
# input's wire could run up to 1.7 mm from its pin to the first gate (the
# release 1.1 layout). A Liberty view lumps that wire into the pin's
# capacitance, which slows the chip's driver, so the view's hold checks
# read kinder than flat timing (scan_in[13], 0.06 ns before the guard). Each
# input that is not a clock root therefore gets one buffer, its only load,
# set at the pin and kept from later repair; the wire to the logic is then
# the buffer's, inside the block and inside its views. The detailed
# placement that follows the resizer puts each buffer on the nearest free
# site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc port_buffer_name {port} {
    return "port_buffer_[regsub -all {[][]} $port _]"
}

set moved 0
set inserted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue

    # the port's own buffer, or a new one that takes every load
    set buffer ""
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        set name [port_buffer_name $port]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set buffer [$iterm getInst]
            }
        }
        incr inserted
    } else {
        incr moved
    }

    # at the pin, inside the core
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$buffer getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
}
puts "port buffers: $moved moved to their pins, $inserted inserted there"
