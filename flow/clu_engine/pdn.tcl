# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on Metal1 and vertical straps on TopMetal1, which carry the
# partition's supply pins for the top to join. Metal5 straps stay over the
# macros: beside the horizontal rails they would only take signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The TopMetal1 straps run in pairs, VSS then VDD 5 um to the east, at a
# pitch that divides the core so that each edge lies within half a pitch of
# a strap of each rail. With the rails interleaved at half a pitch, one
# rail's outer strap stood a whole pitch from an edge, and the cells there
# drew their current sideways through the Metal1 rails.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_width 2.2
set pair_step 5.0
set pairs [expr {int(ceil(($core_width + $pair_step) / 75.6))}]
set strap_pitch [expr {floor(($core_width + $pair_step) / $pairs * 10.0) / 10.0 + 0.1}]
set strap_offset [expr {floor(($strap_pitch / 2.0 - $pair_step) * 10.0) / 10.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {$pair_step - $strap_width}] \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4 over their full height;
# Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
