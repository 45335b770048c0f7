# INPUTS
# Estimates the workload's power on a saved stage (STAGE_DB, STAGE_SDC) with
# placement wires at the typical corner. Register outputs and input ports
# take the toggle rates of an earlier workload run (STAGE_ACTIVITY, the
# annotation of a sign-off power run), which hold for every register that
# keeps its name, since the function is the same. Logic takes what the tool
# propagates from them. Writes STAGE_REPORT.tsv (each instance) and .txt.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
foreach input [list $::env(STAGE_DB) $::env(STAGE_SDC) $::env(STAGE_ACTIVITY)] {
    if {![file exists $input]} { error "stage power: missing input $input" }
}

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty ${sram}_typ_1p20V_25C.lib
foreach view [split [expr {[info exists ::env(STAGE_VIEWS)] ? $::env(STAGE_VIEWS) : ""}]] {
    if {$view ne ""} { read_liberty $view }
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_cmd_units -time ns

# WORKLOAD ACTIVITY
# Lines of the form: set "::so::activity(NAME)" {DENSITY_PER_S DUTY}, with
# hierarchy joined by dots. Only ports and register outputs are taken.
set rates [dict create]
set file [open $::env(STAGE_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set rates [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {![dict size $rates]} { error "stage power: no activity read from $::env(STAGE_ACTIVITY)" }

set clock_density [lindex [dict get $rates clk] 0]
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $rates $name] && [get_property $port direction] eq "input" && $name ne "clk"} {
        lassign [dict get $rates $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr ports
    }
}
set registers 0
set unknown 0
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq "" || ![string match sg13g2_*df* [get_name $cell]]} { continue }
    set name [string map {/ .} [get_full_name $inst]]
    if {[dict exists $rates $name.Q]} {
        lassign [dict get $rates $name.Q] density duty
        set_power_activity -pins [get_pins [get_full_name $inst]/Q] -density [expr {$density * 1e-9}] -duty $duty
        incr registers
    } else {
        incr unknown
    }
}

# GATED CLOCKS
# A gate passes the clock in the share of cycles that its enable is high,
# taken from the enable's propagated duty, and every pin of its branch gets
# that rate. The tool takes a register's clock pin at the clock's own rate
# whatever is set on it, so the registers' internal power is scaled by that
# share in the table (column clock_share).
proc branch_pins {net} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach pin [get_pins -quiet -of_objects $current -filter "direction==input"] {
                lappend pins $pin
                set inst [get_cells -of_objects $pin]
                set cell [get_name [get_lib_cells -of_objects $inst]]
                if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                    set out [get_pins -quiet -of_objects $inst -filter "direction==output"]
                    lappend pins $out
                    lappend next [get_nets -of_objects $out]
                }
            }
        }
        set frontier $next
    }
    return $pins
}

set gates 0
set open_sum 0.0
foreach gate [get_cells -quiet -filter "ref_name=~sg13g2_slgcp*" *] {
    set enable [lindex [get_property [get_pins [get_full_name $gate]/GATE] activity] 1]
    set density [expr {$clock_density * $enable * 1e-9}]
    set output [get_pins [get_full_name $gate]/GCLK]
    set_power_activity -pins $output -density $density -duty [expr {$enable / 2.0}]
    foreach pin [branch_pins [get_nets -of_objects $output]] {
        set_power_activity -pins $pin -density $density -duty [expr {$enable / 2.0}]
        set inst [get_cells -of_objects $pin]
        if {[string match sg13g2_*df* [get_property $inst ref_name]]} {
            set share([get_full_name $inst]) $enable
        }
    }
    incr gates
    set open_sum [expr {$open_sum + $enable}]
}

# POWER
set table [open $::env(STAGE_REPORT).tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {[info exists share($name)]} {
        set internal [expr {$internal * $share($name)}]
        set total [expr {$internal + $switching + $leakage}]
    }
    puts $table [join [list [string map {/ .} $name] $cell $internal $switching $leakage $total] \t]
}
close $table

set summary [open $::env(STAGE_REPORT).txt w]
puts $summary "stage $::env(STAGE_DB)"
puts $summary "ports_annotated $ports"
puts $summary "registers_annotated $registers"
puts $summary "registers_without_rate $unknown"
puts $summary "clock_gates $gates"
puts $summary [format "clock_gates_mean_open %.4f" [expr {$gates ? $open_sum / $gates : 0.0}]]
close $summary
report_power
