set level    $::env(CASE_LEVEL)
set platform $::env(CASE_PLATFORM)
set out      $::env(CASE_OUT)
set here     [file dirname [info script]]

# LIBRARIES AND NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {$level eq "clu_top"} {
    read_lef $out/clu_engine.lef
}
read_verilog $here/$level.v
link_design $level

# FLOORPLAN
# The engine is a small square with its flop in the middle. The top is a
# long strip, so that the net from the launch flop to the engine runs about
# 700 um.
if {$level eq "clu_engine"} {
    initialize_floorplan -die_area {0 0 40.32 30.24} -core_area {4.8 3.78 35.52 26.46} -site CoreSite
} else {
    initialize_floorplan -die_area {0 0 800.16 45.36} -core_area {4.8 3.78 795.36 41.58} -site CoreSite
}
source $platform/make_tracks.tcl
set_routing_layers -signal Metal2-Metal5

# PINS AND CELLS
proc place_at {name x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    $inst setOrigin [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
}
if {$level eq "clu_engine"} {
    place_pin -pin_name d -layer Metal3 -location {0.0 15.12} -pin_size {0.6 0.3}
    place_pin -pin_name q -layer Metal3 -location {40.32 15.12} -pin_size {0.6 0.3}
    place_pin -pin_name clk -layer Metal2 -location {15.12 0.0} -pin_size {0.3 0.6}
    place_pin -pin_name rst_n -layer Metal2 -location {25.2 0.0} -pin_size {0.3 0.6}
    place_at capture_reg 17.28 11.34
} else {
    place_pin -pin_name din -layer Metal3 -location {0.0 22.68} -pin_size {0.6 0.3}
    place_pin -pin_name clk -layer Metal2 -location {14.88 0.0} -pin_size {0.3 0.6}
    place_pin -pin_name rst_n -layer Metal2 -location {24.96 0.0} -pin_size {0.3 0.6}
    place_pin -pin_name dout -layer Metal3 -location {800.16 22.68} -pin_size {0.6 0.3}
    place_at launch_reg 9.6 18.9
    place_at u_engine0 720.0 7.56
    place_at output_reg 772.8 18.9
}

# ROUTING
global_route
detailed_route -verbose 0
write_def $out/$level.def
if {$level eq "clu_engine"} {
    write_abstract_lef $out/clu_engine.lef
}
