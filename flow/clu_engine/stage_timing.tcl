# INPUTS
# Times one saved stage at both corners: STAGE_DB and STAGE_SDC, wires from
# STAGE_WIRES (placement, global_routing or a SPEF file), and a clock tree
# once STAGE_TREE is 1.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
foreach input [list $::env(STAGE_DB) $::env(STAGE_SDC)] {
    if {![file exists $input]} { error "stage timing: missing input $input" }
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(STAGE_DB)
if {$::env(STAGE_TREE)} { set ::clock_tree_built 1 }
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
if {$::env(STAGE_TREE)} { set_propagated_clock [all_clocks] }

switch -glob -- $::env(STAGE_WIRES) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef { read_spef $::env(STAGE_WIRES) }
    default { error "stage timing: unknown wires $::env(STAGE_WIRES)" }
}

# SLACK
set report [open $::env(STAGE_REPORT).txt w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $report "setup_worst_${corner}_ns [format %.3f $setup]"
    puts $report "setup_tns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
    puts $report "hold_worst_${corner}_ns [format %.3f $hold]"
    puts $report "hold_tns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]"
}

# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
close $report

with_output_to_variable paths { report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 }
with_output_to_variable holds { report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 }
set detail [open $::env(STAGE_REPORT)_paths.txt w]
puts $detail $paths
puts $detail $holds
close $detail
