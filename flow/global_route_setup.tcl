# Global route settings

# Pad the flip-flops and large cells before this step's legalizations
source flow/padding.tcl

# Route the clock network above its last buffer level on met3 and met4
source flow/clock_routing.tcl

# Buffer the long signal nets. A net that runs across the block to several
# banks collects more metal on one layer than the repair's diodes can
# balance, so it is split before routing, although buffers at this spacing
# add delay (RSZ-0065). The step applies DONT_USE_CELLS only after its
# first route, and without it the buffers include probe cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(BGS_MAX_WIRE_LENGTH)
detailed_placement
check_placement -verbose
global_connect

# Lower the capacities of met1 and met2, where the padded flip-flops and the
# pin access to the banks crowd the routes
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
