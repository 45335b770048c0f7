set out $::env(VIEW_OUT)
file delete -force $out

# LEVEL AT ONE CORNER
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEW
# The clock's source latency is the chip's, so none goes into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_TOP) -cell_name $::env(VIEW_TOP) $out.new
file rename -force $out.new $out
