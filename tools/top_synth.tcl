# Top synthesis at the slow corner, with clu_engine kept as a black box that its
# own Liberty and LEF time and size. Inputs come from the environment, set by
# tools/top_flow.mk; the settings follow synth.tcl.
set out        $::env(SYNTH_OUT)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set platform   $::env(PLATFORM_DIR)
set sram_root  $::env(SRAM_ROOT)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(ENGINE_LIB)
read_liberty $sram_root/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram_root/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $::env(ENGINE_LEF)

set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
set_keep_hierarchy -all -across
set_flatten_separator .

read_rtl -top clu_top -blackbox clu_engine {*}$sources
link_design clu_top
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# BUILD
synthesize -stages $out/stages
report_results
report_design_area
write_netlist -flat -paths $out/netlist.v
write_register_record $out/registers.tsv
