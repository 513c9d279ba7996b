# Hand-off constraints of one mode

# Read the mode's constraints on the slow corner's parasitics, which decide
# the reference pins of the port budgets
set mode $::env(BGS_MODE)
set handoff $::env(BGS_HANDOFF_DIR)
set work $::env(BGS_HANDOFF_WORK)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(BGS_MACRO_LIB)
read_db $::env(BGS_FINAL_ODB)
read_spef $handoff/bgs_ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc flow/bgs_$mode.sdc

# Write them out resolved, so that they stand without the project's files
write_sdc -no_timestamp $work/bgs_$mode.sdc
set source [open $work/bgs_$mode.sdc]
set constraints [read $source]
close $source
set header "# Gelnhausen-BGS $mode mode, port budgets for the chip top
#
# Written by write_sdc from the block's $mode constraints on the routed layout.
# The port budgets count from the mean clock arrival at the block's registers.
# Each -reference_pin names the register clock pin in bgs.v whose arrival is
# nearest that mean at ss_100C_1v60.
"
set sink [open $handoff/bgs_$mode.sdc w]
puts -nonewline $sink $header$constraints
close $sink
puts "handoff: wrote $handoff/bgs_$mode.sdc"
