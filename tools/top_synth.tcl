# Top synthesis with the engine kept as a black box timed by its own Liberty.
# Arguments: netlist sdc engine_liberty engine_lef rtl_files..
lassign $argv netlist sdc engine_liberty engine_lef
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $engine_liberty
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $engine_lef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
set_register_policy keep
set_keep_registers
read_rtl -top clu_top -blackbox clu_engine {*}$rtl_files
link_design clu_top
read_sdc $sdc

synthesize
report_results
report_design_area
write_verilog -noattr $netlist
