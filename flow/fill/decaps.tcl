# DECOUPLING CELLS
# After global routing and its antenna repair, decaps take the free sites of
# every row, largest first, so that the detailed router sees their Metal1:
# dropped in after routing, the kit's decaps break Metal1 spacing (M1.b).
# They bring Activ and Metal1 towards the kit's density minima and decouple
# the supply. The placer closes every gap, so the single and double fill
# cells that it puts into gaps of fewer than four sites are taken out again
# and left to the fill stage.
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
filler_placement -prefix DECAP_ [concat $decap_masters sg13g2_fill_2 sg13g2_fill_1]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP_* [$inst getName]] && [lsearch -exact $decap_masters [[$inst getMaster] getName]] < 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect
check_placement

set decap_count 0
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $decap_masters [$master getName]] >= 0} {
        incr decap_count
        set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
utl::report "decaps: $decap_count cells, [format %.0f $decap_area] um2"
