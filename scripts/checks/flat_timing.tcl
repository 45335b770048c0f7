set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set role      $::env(FLAT_ROLE)
set out       $::env(FLAT_OUT)
set clock     $::env(FLAT_CLOCK)
set result    $out/${mode}_${corner}.txt
file delete -force $result
file mkdir $out

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
foreach instance $::env(FLAT_INSTANCES) {
    if {[get_cells -quiet $instance] eq ""} {
        error "no instance $instance in $::env(FLAT_TOP)"
    }
}
# With early parasitics given, they time the early paths and FLAT_SPEF the
# late ones, so that each net may lie anywhere between the two.
if {[info exists ::env(FLAT_EARLY_SPEF)] && $::env(FLAT_EARLY_SPEF) ne ""} {
    read_spef -max $::env(FLAT_SPEF)
    read_spef -min $::env(FLAT_EARLY_SPEF)
} else {
    read_spef $::env(FLAT_SPEF)
}

# Drivers whose net has no parasitics would be timed optimistically. Tie
# cells abut their loads, and unused input ports and dangling outputs drive
# nothing, so none of them has a wire to extract.
proc driver_loads {name} {
    set pattern [string map {[ \[ ] \]} $name]
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $pattern]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
    }
    if {$net eq ""} {
        error "no net driven by $name"
    }
    llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
set partial 0
set unwired 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
        continue
    } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
        if {[regexp {/L_(LO|HI)$} $pin] || ![driver_loads $pin]} {
            incr unwired
        } elseif {$section eq "none"} {
            incr unannotated
        } else {
            incr partial
        }
    } elseif {[string trim $line] ne ""} {
        error "unparsed line of the parasitic annotation report: $line"
    }
}
if {$section ne "partial"} {
    error "unparsed parasitic annotation report: $annotation"
}

# CONSTRAINTS
# The mode's own SDC, read after the tree is marked built, so that its port
# budgets count from the mean clock arrival as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
set figures [list "unannotated_drivers $unannotated" "partially_unannotated_drivers $partial" "unwired_drivers $unwired"]
if {$role eq "slow"} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/${mode}_${corner}_setup.rpt
    lappend figures "setup_slack_ns [format %.4f [worst_slack -max]]"
    lappend figures "setup_tns_ns [format %.4f [total_negative_slack -max]]"
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/${mode}_${corner}_hold.rpt
lappend figures "hold_slack_ns [format %.4f [worst_slack -min]]"
lappend figures "hold_tns_ns [format %.4f [total_negative_slack -min]]"

# CLOCK ARRIVAL AT EVERY REGISTER
# Latest and earliest arrival of the active edge at each edge-triggered
# register of the clock, over both levels; macros are no registers here.
set clock_object [get_clocks $clock]
if {$clock_object eq ""} {
    error "no clock $clock in $::env(FLAT_SDC)"
}
lassign [$clock_object waveform] rise_time fall_time
set late_arrivals {}
set early_arrivals {}
set arrival_table [open $out/${mode}_${corner}_arrival.tsv w]
puts $arrival_table "pin\tearly_ns\tlate_ns"
foreach {edge edge_time} [list rise $rise_time fall $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock_object -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match $::env(FLAT_NOT_REGISTERS) $master]} continue
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
        if {$late eq "NULL" || $early eq "NULL"} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set late_ns [expr {[sta::time_sta_ui [$late arrival]] - $edge_time}]
        set early_ns [expr {[sta::time_sta_ui [$early arrival]] - $edge_time}]
        lappend late_arrivals $late_ns
        lappend early_arrivals $early_ns
        puts $arrival_table [format "%s\t%.4f\t%.4f" [get_full_name $pin] $early_ns $late_ns]
    }
}
close $arrival_table
if {[llength $late_arrivals] == 0} {
    error "no register of $clock"
}
set latest [tcl::mathfunc::max {*}$late_arrivals]
set earliest [tcl::mathfunc::min {*}$late_arrivals]
lappend figures "clock_registers [llength $late_arrivals]"
lappend figures "clock_arrival_min_ns [format %.4f $earliest]"
lappend figures "clock_arrival_max_ns [format %.4f $latest]"
lappend figures "clock_skew_ns [format %.4f [expr {$latest - $earliest}]]"
lappend figures "clock_skew_early_ns [format %.4f [expr {[tcl::mathfunc::max {*}$early_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]]"

# RESULT
# Written last, so that a session that stops early leaves no result.
set file [open $result w]
foreach line $figures {
    puts $file $line
}
close $file
