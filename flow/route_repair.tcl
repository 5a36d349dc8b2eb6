# vrast repair after global routing

# Repair hold on the global routes
# The flow's repair at this stage is followed by its power recovery and a
# legalization, which move hold ends again, so they are padded again at both
# corners.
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
