# Main route setup

# Route at the pinned thread count, whose result the release repeats, with
# the padding of rule 2 for any legalization
set_thread_count $::env(BGS_ROUTE_THREADS)
source flow/padding.tcl
