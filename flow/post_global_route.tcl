# ANTENNAS
# Diodes go in with a 30% margin on every ratio, since the SRAM pin
# antenna values are estimates and rerouted nets can grow.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_latency
