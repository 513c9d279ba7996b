# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port
# budgets count from the propagated mean clock arrival. The flow has dropped
# SDC_FILE by this stage, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(BGS_SDC_FILE)
set_wire_rc -clock -layers {met3 met4}

# Balance the core clock by sizing, then delay the APB clock to its arrival
source flow/clock_skew.tcl
source flow/clock_balance.tcl

# Give the tree's small inputs their antenna diodes
source flow/clock_diodes.tcl
clock_tree_diodes

# Legalize with the padding
source flow/padding.tcl
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
source flow/clock_report.tcl

# Repair setup and hold at both corners
repair_timing_helper

# Legalize with the padding
source flow/padding.tcl
detailed_placement
check_placement -verbose
global_connect

# Report the slack after repair
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
