# LAYOUT PICTURE
# Runs in openroad with QT_QPA_PLATFORM=offscreen; DEF, LEFS and IMAGE come
# from the environment, and WIDTH sets the picture's width in pixels. The
# supply wires and fill cells are dropped from the session, not the layout,
# so that the cells and signal wires show.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

set die [$block getDieArea]
set resolution [expr {[$die dx] / double([$block getDbUnitsPerMicron]) / $::env(WIDTH)}]
save_image -resolution $resolution $::env(IMAGE)
