# SCAN CHAINS
# Chains are stitched by location after global placement, which is the
# first placement here since every pin is fixed by the pin plan. Resizing and
# legalization follow.
set stitch [file join $::env(CLU_PROJECT_DIR) flow scan stitch_top.tcl]
if {[file exists $stitch]} {
    puts "stitching scan chains with $stitch"
    source $stitch
}

# SCAN OUTPUT BUFFERS
# The ports were buffered before the chains reached the scan outputs, so each
# scan output that is not driven by a buffer gets one now.
foreach port [get_ports -quiet scan_out*] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [string match sg13g2_buf* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name scan_out_buffer -net_name scan_out_net
}

# INPUT BUFFERS
# The flow's port buffering passes over test_mode, which the constraints hold
# by case analysis, and left to repair the port can reach an engine pin
# directly, which sign-off rejects. Each input that drives more than a
# buffer gets one of its own, kept from later repair.
foreach port [get_ports -quiet test_mode] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [get_property [get_cells -of_objects $loads] ref_name]]} {
        continue
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name input_buffer_[get_name $port] -net_name input_net_[get_name $port]]
    set_dont_touch [get_cells input_buffer_[get_name $port]*]
}
