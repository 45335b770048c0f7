# DESIGN
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# BIST ACTIVITY
read_vcd -nets -scope $::env(IR_SCOPE) $::env(IR_VCD)

set block [ord::get_db_block]
set output [open $::env(IR_RESULT) w]
set logic_w 0.0
set macro_w 0.0
set fixed [dict create {*}$::env(IR_FIXED_POWER)]

# INSTANCE POWER
# Macros and hardened blocks take the power worked out from the March C-
# access rates, because their Liberty gives no activity-dependent figure
# that the dump can drive. Every other cell keeps the power of the dump.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $fixed $master]} {
        set watts [dict get $fixed $master]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set macro_w [expr {$macro_w + $watts}]
        puts $output "macro [$inst getName] $master $watts"
    }
}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[dict exists $fixed $cell]} {
        continue
    }
    set logic_w [expr {$logic_w + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts $output "logic_w $logic_w"
puts $output "macro_w $macro_w"
puts $output "total_w [expr {$logic_w + $macro_w}]"

# ACTIVITY COVERAGE
set clock_pin [get_ports $::env(IR_CLOCK)]
puts $output "clock_activity [get_property $clock_pin activity]"

# GRID
foreach net {VDD VSS} volts [list $::env(IR_VOLTS) 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
    if {[info exists ::env(IR_SOURCES_$net)]} {
        analyze_power_grid -net $net -vsrc $::env(IR_SOURCES_$net) -voltage_file $::env(IR_OUT)/$net.voltage.csv
    } else {
        analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_OUT)/$net.voltage.csv
    }
    puts $output "voltage_file $net $::env(IR_OUT)/$net.voltage.csv"
}
close $output
