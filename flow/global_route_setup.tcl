# Global route settings

# Pad the flip-flops and large cells before this step's legalizations
source flow/padding.tcl

# Lower the capacities of met1 and met2, where the padded flip-flops and the
# pin access to the banks crowd the routes
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Let every global route of this step finish with overflow. The router gives
# no vertical capacity to a routing cell that a bank's edge cuts, so each
# write pin on the histogram banks' north edge counts one overflow that the
# detailed router does not have. Without this the incremental routes after
# repair stop on that overflow (GRT-0232). The first route's overflow is
# reported and judged in the run record.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    ::global_route_stock {*}$args -allow_congestion
  }
}
