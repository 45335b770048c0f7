source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]
scan_ensure_placed $block
set scan_enable [scan_input_net $block scan_en]
set exclusions [scan_excluded_patterns]

# SCAN FLOPS
# The swap after the floorplan made every clk flop a scan flop; any plain one
# left here would be missing from the chains.
set flops {}
foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
        continue
    }
    set name [$inst getName]
    set clock [scan_flop_clock $inst]
    if {$clock eq ""} {
        utl::error SCN 11 "the clock of $name leads to no port"
    }
    if {$clock ne "clk" || [scan_is_excluded $name $exclusions]} {
        puts "scan: $name stays out of the chains (clock $clock)"
        continue
    }
    if {![scan_is_scan_flop $inst]} {
        utl::error SCN 10 "$name on clk is no scan flop"
    }
    lappend flops $inst
}

# CLOCK GATES
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        scan_reconnect [$inst findITerm SCE] $scan_enable
    }
}

# SEGMENTS
# Four stripes from west to east, each snaked by bands of rows from the north
# edge, where scan_in enters, to the south edge, where scan_out leaves.
set row_height [scan_row_height $block]
set segment 0
foreach stripe [scan_stripes $flops 4] {
    set band [scan_band_height $stripe $row_height]
    set order [scan_snake $stripe $band north]
    set input [scan_input_net $block "scan_in\[$segment\]"]
    set last [scan_link $order $input $scan_enable]
    scan_drive_port $block "scan_out\[$segment\]" $last
    puts [format "scan: segment %d  %4d flops, bands of %d rows" $segment [llength $order] [expr {$band / $row_height}]]
    incr segment
}
