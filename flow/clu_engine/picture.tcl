# LAYOUT PICTURE
# Runs in openroad -gui with QT_QPA_PLATFORM=offscreen; DEF, LEFS and IMAGE
# come from the environment, and WIDTH sets the picture's width in pixels.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {[$die dx] / double([$block getDbUnitsPerMicron]) / $::env(WIDTH)}]
save_image -resolution $resolution $::env(IMAGE)
exit
