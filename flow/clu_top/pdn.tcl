# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] common.tcl]

# STRIPS AND TOP MESH
# TopMetal1 runs up through the strips and channels, TopMetal2 across the
# whole block, so every engine's TopMetal1 straps meet it.
# The south strip reaches the feed points only through TopMetal1 in the
# channels, and stripes cut short at the engines' lower edge miss its
# TopMetal2. So the pitch divides the engine period by 16, and each channel
# holds one whole stripe of each rail, 7.5 um inside its edges.
set engine_list [engines]
set engine_box [[lindex $engine_list 0] getBBox]
set channel_x [um [$engine_box xMax]]
set engine_period [expr {[um [[[lindex $engine_list 1] getBBox] xMin]] - [um [$engine_box xMin]]}]
set channel_width [expr {$engine_period - [um [$engine_box dx]]}]
set stripe_pitch [format %.3f [expr {$engine_period / 16.0}]]
set stripe_width 3.0
set stripe_inset 7.5
set stripe_spacing [format %.3f [expr {$channel_width - 2 * $stripe_inset - $stripe_width}]]
set core_x [um [[[ord::get_db_block] getCoreArea] xMin]]
set first_stripe [expr {$channel_x + $stripe_inset - $core_x}]
set stripe_offset [format %.3f [expr {$first_stripe - floor($first_stripe / $stripe_pitch) * $stripe_pitch}]]
if {$stripe_spacing < 10.0} {
    utl::error FLW 950 "channels of $channel_width um leave TopMetal1 stripes $stripe_spacing um apart"
}
utl::report "TopMetal1 stripes: pitch $stripe_pitch um, offset $stripe_offset um, spacing $stripe_spacing um"

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ENGINES
define_pdn_grid -name engines -macro -cells clu_engine -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# QUEUE MACROS
# Their supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name queue -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
    -halo {1.0 2.0 1.0 2.0} -grid_over_boundary
add_pdn_stripe -grid queue -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid queue -layers {Metal4 Metal5}
add_pdn_connect -grid queue -layers {Metal5 TopMetal1}
