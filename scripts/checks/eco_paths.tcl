# Worst setup and hold slack through each pin that a change touches, in a
# plain timing session that reads one level's hand-off views.
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

set file [open $::env(PATHS_RESULT) w]
puts $file "pin\tsetup_slack_ns\thold_slack_ns"
foreach name $::env(PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "no single pin $name"
    }
    set row [list $name]
    foreach kind {max min} {
        set paths [find_timing_paths -through $pin -path_delay $kind]
        if {![llength $paths]} {
            error "no $kind path through $name"
        }
        lappend row [format %.4f [get_property [lindex $paths 0] slack]]
    }
    puts $file [join $row "\t"]
    report_checks -through $pin -path_delay max -digits 4 -fields {slew cap} >> $::env(PATHS_RESULT).rpt
    report_checks -through $pin -path_delay min -digits 4 >> $::env(PATHS_RESULT).rpt
}
close $file
