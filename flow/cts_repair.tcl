# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port
# budgets count from the propagated mean clock arrival. The flow has dropped
# SDC_FILE by this stage, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(BGS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
