# ANTENNAS
# The margin leaves room for the detailed routes, which run longer than the global ones.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
