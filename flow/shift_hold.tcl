# Shift mode hold repair after the clock tree

# The flow's own repair times the functional mode, where pclk and clk are
# asynchronous. In shift mode both come from one source, so the
# configuration crossings and the lockup latch's neighbours get their hold
# repair here, in a session of their own with the shift constraints.
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(BGS_MACRO_LIB)
read_liberty -corner fast $::env(BGS_MACRO_LIB)
read_db $::env(BGS_CTS_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
set ::clock_tree_built 1
read_sdc flow/bgs_shift.sdc
estimate_parasitics -placement

puts "Shift mode before the repair:"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair hold only, with the flow's margin of 0.15 ns and its cells, and legalize the new buffers
# without moving the cells already placed
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
repair_timing -hold -hold_margin 0.15 -verbose
foreach inst $held {
  $inst setPlacementStatus FIRM
}
source flow/padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
puts "Shift mode after the repair:"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(BGS_CTS_ODB)
