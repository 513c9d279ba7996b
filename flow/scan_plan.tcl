# Scan chain plan

# Show the tool's own division into chains for comparison. Its plan mixes
# clocks without a lockup latch and leaves the chains a few flops apart, so
# the chains are stitched by flow/scan_stitch.tcl instead.
set_dft_config -max_chains $::env(BGS_SCAN_CHAINS) -clock_mixing clock_mix
report_dft_plan

# Stitch the chains at the global placement
source flow/scan_stitch.tcl
