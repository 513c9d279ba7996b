# Antenna count after global routing

# Count the antennas of the global routes, before their repair
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before_repair.log
