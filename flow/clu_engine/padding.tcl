# MUX TREE PADDING
# The read multiplexers of the register arrays are trees of small complex
# gates with four or five pins each, which global placement packs into a few
# gcells, the engine's tightest after global routing. One site of padding on
# each side spreads their pins without changing the cell area.
set mux_masters {}
foreach pattern $::env(PADDED_CELLS) {
    foreach cell [get_lib_cells */$pattern] {
        lappend mux_masters [get_name $cell]
    }
}
if {[llength $mux_masters] == 0} {
    error "PADDED_CELLS matches no library cell"
}
set_placement_padding -masters [lsort -unique $mux_masters] -left 1 -right 1
