# Clock wires after the main route

# Give the frozen clock nets their pre-routed wires back. This runs after the
# session's only detailed route, which would otherwise clear them.
source flow/clock_preroute.tcl
clock_preroute_release
