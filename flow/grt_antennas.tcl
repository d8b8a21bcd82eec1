# Antenna repair on the global routes

# Repair with a margin under the allowed ratios
# Detailed routing lengthens some nets past their global routes, so every net keeps 30% in hand.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
