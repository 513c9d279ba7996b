# Antenna repair before detailed routing

# Repair in a session of its own, from the saved global routes. Run at the
# end of the global route step, the repair's own incremental route stops on
# the overflow at the banks' edges (GRT-0232) even with congestion allowed.
grt::set_allow_congestion 1

# Repair with a margin of 30% on the ratio, so that detailed routing, which
# moves wires, leaves few antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
