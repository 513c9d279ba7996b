# Repairs before the main route

# Route at the pinned thread count, with the padding of rule 2 for the
# repairs' legalization
set_thread_count $::env(BGS_ROUTE_THREADS)
source flow/padding.tcl
source flow/antenna_repair.tcl

# Keep the diodes' names, since the antenna rounds after the detailed route
# run in this session, where the repair's count of names goes on
set ::antenna_repair_keep_names 1

# Repair antennas, slews, loads and hold on the global routes
repair_signal_antennas
repair_global_design
repair_global_hold

# Give the clock nets above the gates their diodes and double spacing
clock_upper_diodes
clock_upper_rule
report_global_routes
