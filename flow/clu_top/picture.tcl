# Picture of a stage DEF, in openroad -gui under QT_QPA_PLATFORM=offscreen, with DEF, LEFS and
# IMAGE in the environment, AREA (x0 y0 x1 y1 in um) for a part, and NO_SUPPLY to hide the grid
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
}
if {[info exists ::env(NO_SUPPLY)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}] {*}$area $::env(IMAGE)
exit
