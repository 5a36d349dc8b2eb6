# vrast repair after global routing

# Repair hold on the global routes
# Setup repair stays off at this stage while the clock is missed by far, but
# hold ends that the routes have moved are padded again at both corners.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min

# Repair antennas on the global routes
# The margin covers detailed routes that run a little longer than their guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
