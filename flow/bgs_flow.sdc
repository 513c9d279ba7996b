# Gelnhausen-BGS flow constraints

# Start from the functional mode
source flow/bgs_func.sdc

# Free the test controls in the flow
# With scan_en held at 0 the resizer would leave its net, which reaches every
# scan flop, unbuffered, and the shift paths would get no hold repair.
# The sign-off modes hold these ports by case analysis again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
