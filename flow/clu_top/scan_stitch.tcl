# SCAN CHAINS
# Chains are stitched by location after global placement, which is the
# first placement here since every pin is fixed by the pin plan. Resizing and
# legalization follow.
set stitch [file join $::env(CLU_PROJECT_DIR) flow scan stitch_top.tcl]
if {[file exists $stitch]} {
    puts "stitching scan chains with $stitch"
    source $stitch
}
