# Picture of a stage DEF, in openroad under QT_QPA_PLATFORM=offscreen, with DEF, LEFS and
# IMAGE in the environment, WIDTH (pixels) or RESOLUTION (um a pixel), AREA (x0 y0 x1 y1
# in um) for a part, and NO_SUPPLY to hide the grid and the fill cells
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set resolution 2.0
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
} elseif {[info exists ::env(WIDTH)]} {
    set resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / $::env(WIDTH)}]
}
set ::picture [list -resolution $resolution]
if {[info exists ::env(AREA)]} {
    lappend ::picture -area $::env(AREA)
}

# Display controls take effect only inside the GUI, and save_image there
# writes nothing before the GUI has started, so both run through gui::show.
proc draw {} {
    gui::fit
    if {[info exists ::env(NO_SUPPLY)]} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Instances/Physical/Fill cell" visible false
    }
    save_image {*}$::picture $::env(IMAGE)
}
gui::show draw false
exit
