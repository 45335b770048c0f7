# SLOW CORNER
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_ROOT)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# WORST PATHS
# report_failing_paths splits each late register's path into logic, wire
# and skew.
set out $::env(PATHS_OUT)
report_failing_paths -format tsv -slack_max 0.3 -max_count 200 -file $out.tsv
report_clock_min_period -include_port_paths > $out.txt
report_tns >> $out.txt
report_wns >> $out.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $out.txt
