set result $::env(ARCS_RESULT)
file delete -force $result

# DESIGN
# Flat: both levels' netlists with one SPEF of the whole. View: the level
# above with the block as its Liberty view.
foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(ARCS_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(ARCS_TOP)
if {$::env(ARCS_SPEF) ne ""} {
    read_spef $::env(ARCS_SPEF)
}

# CONSTRAINTS
# The mode's SDC with the tree not marked built, so that every port budget
# counts from the clock's edge and both kinds of session read the same
# delays.
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]

# PORT GROUPS
# Name, ports, and the checks that paths through them end in or start from
set engine_groups {
    {hit_data, hit_valid}    {hit_data[*] hit_valid}   {setup hold}
    {hit_ready}              {hit_ready}               {max min}
    {rec_data, rec_valid}    {rec_data[*] rec_valid}   {max min}
    {rec_ready}              {rec_ready}               {setup hold}
    {rst_n}                  {rst_n}                   {setup hold}
    {scan_in}                {scan_in[*]}              {setup hold}
    {scan_out}               {scan_out[*]}             {max min}
    {scan_en, test_mode}     {scan_en test_mode}       {setup hold}
    {bist_start}             {bist_start}              {setup hold}
    {bist_done, bist_fail}   {bist_done bist_fail[*]}  {max min}
}
set top_groups {
    {hitN_data, hitN_valid}        {hit*_data[*] hit*_valid}          {setup hold}
    {hitN_ready}                   {hit*_ready}                       {max min}
    {cluster_data, cluster_valid}  {cluster_data[*] cluster_valid}    {max min}
    {cluster_ready}                {cluster_ready}                    {setup hold}
    {scan_in}                      {scan_in[*]}                       {setup hold}
    {scan_out}                     {scan_out[*]}                      {max min}
    {scan_en, test_mode}           {scan_en test_mode}                {setup hold}
    {tap_tms, tap_tdi}             {tap_tms tap_tdi}                  {setup hold}
    {tap_tdo}                      {tap_tdo}                          {max min}
}

# WORST PATH THROUGH EACH PORT
# One search a port and side, through that port of every instance, so that
# each arc of the view is compared. A side with no constrained path is
# written as such.
proc worst {pins side} {
    set found {}
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

set file [open $result.new w]
puts $file [join {level group port check slack_ns startpoint endpoint} \t]
foreach {level groups instances} [list clu_engine $engine_groups $::env(ARCS_INSTANCES) clu_top $top_groups $::env(ARCS_PORTS)] {
    if {![llength $instances]} continue
    foreach {name patterns checks} $groups {
        set ports {}
        foreach instance $instances {
            foreach pattern $patterns {
                if {$instance eq "ports"} {
                    set found [get_ports -quiet $pattern]
                } else {
                    set found [get_pins -quiet $instance/$pattern]
                }
                foreach pin $found {
                    dict lappend ports [lindex [split [get_full_name $pin] /] end] $pin
                }
            }
        }
        if {![dict size $ports]} {
            error "no pin of $name in $instances"
        }
        dict for {port pins} $ports {
            foreach check $checks side {max min} {
                set path [worst $pins $side]
                if {$path eq ""} {
                    puts $file [join [list $level $name $port $check "" "" ""] \t]
                } else {
                    lassign $path slack start end
                    puts $file [join [list $level $name $port $check [format %.5f $slack] $start $end] \t]
                }
            }
        }
    }
}
close $file
file rename -force $result.new $result
