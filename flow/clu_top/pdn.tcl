# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIPS AND TOP MESH
# TopMetal1 runs up through the strips and channels, TopMetal2 across the
# whole block, so every engine's TopMetal1 straps meet it.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 3.0 -spacing 27.0 -pitch 60.0 -offset 10.0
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
