# Antenna repair after global routing

# Repair with a margin of 30% on the ratio, so that detailed routing, which
# moves wires, leaves few antennas for its own repair round
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
