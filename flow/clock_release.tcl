# Clock nets after detailed routing

# Return the pre-routed clock nets to ordinary nets
source flow/clock_preroute.tcl
clock_preroute_release
