# INPUTS
set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set platform   $::env(PLATFORM_DIR)
set sram_root  $::env(SRAM_ROOT)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Cells first, since the first file sets the units; the macros' view last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_root/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire load model of the library is used,
# which more than doubles the cell area of a large block.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Probe, hold and double-drive reset flops stay out, as in the layout flow.
# The clock gate without a test pin is barred, so that every inferred gate
# can be held open by scan.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN RULES
# Registers keep their names and polarity, and constant or equal ones stay,
# so that equivalence and the register checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# At the workload a free-running scan flop drew 6 uW and one behind a gate
# about 1 uW, against 3.1 uW for the gate itself, and each gate also takes
# its registers off the clock tree. Two bits on one enable already pay, so
# sets of two and more get a gate; single bits keep their multiplexer.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 2

# Modules are optimised across their borders but their cells keep the module
# path in their names, which the floorplan reads to count the nets between
# the two logic bands and which ties placed paths to their RTL.
set_keep_hierarchy -all -across
set_flatten_separator .

read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
report_results

write_netlist -flat -paths $out/netlist.v
write_register_record $out/registers.tsv

# CELL COUNTS
# Buffers that synthesis leaves are rebuilt by layout, so cells and area
# are counted with and without them; macros are counted apart.
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property [get_lib_cells */$master] area]
    if {[string match RM_IHPSG13_* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match sg13g2_buf_* $master]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    }
}
set report [open $out/cell_counts.txt w]
puts $report [format "%-24s %8s %12s" figure cells area_um2]
puts $report [format "%-24s %8d %12.1f" with_buffers $cells $area]
puts $report [format "%-24s %8d %12.1f" without_buffers [expr {$cells - $buffers}] [expr {$area - $buffer_area}]]
puts $report [format "%-24s %8d %12.1f" buffers $buffers $buffer_area]
puts $report [format "%-24s %8d %12.1f" macros $macros $macro_area]
close $report
