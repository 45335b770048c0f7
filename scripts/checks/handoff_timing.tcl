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

# OUTPUT PORTS
# The worst path to each output, late and early, from which the scan
# protocol's strobes are judged (scripts/check_strobe.py).
report_checks -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $result.outputs_max.rpt
report_checks -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $result.outputs_min.rpt
set file [open $result.new w]
puts $file "setup_slack_ns [format %.6f [worst_slack -max]]"
puts $file "hold_slack_ns [format %.6f [worst_slack -min]]"
close $file
file rename -force $result.new $result
