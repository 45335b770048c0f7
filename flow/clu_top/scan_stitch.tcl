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
