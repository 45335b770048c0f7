set result $::env(HANDOFF_RESULT)
file delete -force $result

# HAND-OFF VIEWS ALONE
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# SLACK
report_checks -path_delay max -digits 4 > $result.setup.rpt
report_checks -path_delay min -digits 4 > $result.hold.rpt
set file [open $result.new w]
puts $file "setup_slack_ns [format %.6f [worst_slack -max]]"
puts $file "hold_slack_ns [format %.6f [worst_slack -min]]"
close $file
file rename -force $result.new $result
