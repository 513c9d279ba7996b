# Scan chain plan

# Show how the flip-flops divide into eight chains at their placed locations.
# The chains are stitched at this point of the flow.
set_dft_config -max_chains $::env(BGS_SCAN_CHAINS) -clock_mixing clock_mix
report_dft_plan
